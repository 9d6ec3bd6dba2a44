00000001
