--- rtl/mpe_sequencer.v
+++ rtl/mpe_sequencer.v
@@ -52,7 +52,8 @@
   localparam LANES = `MPE_LANES;
   localparam DRAIN_WORDS = 32 * LANES;
   localparam [3:0] DONE_DELAY = 8 + `MPE_LANE_WRITE_EDGE;
-  localparam [31:0] ID_VALUE = 32'h4D50_0000 + LANES;
+  // Metal revision 1 in bits 11:8
+  localparam [31:0] ID_VALUE = 32'h4D50_0100 + LANES;
   localparam [2:0] CREDIT_COUNT = CREDITS;
 
   localparam [1:0] OPCODE_ACC = 2'd0;
@@ -172,10 +173,13 @@
   wire select_status = reg_address == 12'h004;
   wire select_id = reg_address == 12'h008;
   wire engine_busy = head_valid | tail_valid | pending_0 != 2'd0 | pending_1 != 2'd0 | drain_busy | ingress_busy;
-  wire ctrl_write = reg_access & reg_write & select_ctrl & ~engine_busy;
+  // A CTRL write while busy takes effect if it keeps format and index width,
+  // and fails only if it would change either.
+  wire ctrl_keeps_format = ~(reg_write_data[1] ^ ctrl_format) & ~(reg_write_data[2] ^ ctrl_index_width);
+  wire ctrl_write = reg_access & reg_write & select_ctrl & (~engine_busy | ctrl_keeps_format);
   wire ctrl_enable_next = ctrl_write ? reg_write_data[0] : ctrl_enable;
 
-  assign reg_error = ~(select_ctrl | select_status | select_id) | select_ctrl & reg_write & engine_busy;
+  assign reg_error = ~(select_ctrl | select_status | select_id) | select_ctrl & reg_write & engine_busy & ~ctrl_keeps_format;
   assign reg_read_data = {32{select_ctrl}} & {29'd0, ctrl_index_width, ctrl_format, ctrl_enable}
                        | {32{select_status}} & {28'd0, drain_busy, written, engine_busy}
                        | {32{select_id}} & ID_VALUE;
