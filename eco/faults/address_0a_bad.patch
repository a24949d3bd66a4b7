deliberate test bug: address 0x0A is a bad address, as in release 1.0.

--- a/build/v1_1/src/rtl/apd_config.sv
+++ b/build/v1_1/src/rtl/apd_config.sv
@@ -158,7 +158,7 @@
 
   assign opcode_read       = (word_opcode == OPCODE_READ);
   assign opcode_write      = (word_opcode == OPCODE_WRITE);
-  assign address_exists    = (word_address <= ADDRESS_THRESHOLD_Y);
+  assign address_exists    = (word_address <= ADDRESS_TABLE_DATA);
   assign address_read_only = (word_address == ADDRESS_ID)
                            | (word_address == ADDRESS_STATUS)
                            | (word_address == ADDRESS_FRAMES)
