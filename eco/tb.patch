--- a/tb/ebro_fec_tb.sv
+++ b/tb/ebro_fec_tb.sv
@@ -803,6 +803,8 @@
     expect_fast_read(ADDR_CTRL, value, 32'hFFFF_FFFF, "CTRL after the case setting");
   endtask
 
+  logic [31:0] held_read;
+
   // Read every register in order and compare with the case, then apply the
   // rules that hold for any stream.
   task automatic compare_registers(input string what);
@@ -813,6 +815,7 @@
         fail($sformatf("%s: %s reads %h (%0d), case gives %h (%0d)", what, reg_name(i),
                        value[i], value[i], regs_mem[i], regs_mem[i]));
     end
+    held_read = value[6];
     if (value[0] !== ID_VALUE)
       fail($sformatf("%s: ID reads %h", what, value[0]));
     if (value[1] !== case_cfg)
@@ -887,6 +890,7 @@
         fail("workload: no output");
       $display("FIGURE workload_start_ns %0d", int'(first_valid_ns));
       $display("FIGURE workload_end_ns %0d", int'(last_valid_ns));
+      $display("FIGURE held_decodes %0d", held_read);
     end
     if (valid_count == 0)
       fail("the stream gives no output");
