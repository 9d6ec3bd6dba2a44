00000003
