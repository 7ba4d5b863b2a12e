// Bobolink-MPE top level

`include "mpe_params.vh"

module mpe_top (
  input          core_clk,
  input          apb_clk,
  input          core_rst_n,
  input          apb_rst_n,

  input          op_valid,
  output         op_ready,
  input  [255:0] op_data,

  input          cmd_valid,
  output         cmd_ready,
  // Reserved command bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         cmd_done,
  output         cmd_done_tile,

  output         res_valid,
  input          res_ready,
  output [255:0] res_data,
  output         res_last,

  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,

  input          scan_en,
  // The top's own chains (32 to 35) are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [35:0]  scan_out
);

  localparam DRAIN_DEPTH = 6;

  // Resets
  wire core_sync_reset_n;
  wire apb_reset_n;

  mpe_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .reset_n    (core_sync_reset_n)
  );

  mpe_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .reset_in_n (apb_rst_n),
    .reset_n    (apb_reset_n)
  );

  // Stretch the core reset to at least six cycles. The partitions reset two
  // register stages later than the top, so a shorter reset lets the top leave
  // reset while a partition still sends the words of a cut drain.
  localparam RESET_HOLD_CYCLES = 5;

  reg [2:0] reset_hold_count;
  reg core_reset_done;

  always @(posedge core_clk) begin
    if (!core_sync_reset_n) begin
      reset_hold_count <= 3'd0;
      core_reset_done <= 1'b0;
    end else if (!core_reset_done) begin
      reset_hold_count <= reset_hold_count + 3'd1;
      core_reset_done <= reset_hold_count == RESET_HOLD_CYCLES - 1;
    end
  end

  wire core_reset_n = core_sync_reset_n & core_reset_done;

  // Partition resets, and the ports held closed until the partitions follow
  reg [7:0] partition_reset_n;
  reg partitions_running;

  always @(posedge core_clk) begin
    partition_reset_n <= {8{core_reset_n}};
    partitions_running <= partition_reset_n[0];
  end

  wire core_active = core_reset_n & partitions_running;

  // Sequencer to ingress
  wire         index_accept;
  wire         upper_start;
  wire         load_accept;
  wire         load_first;
  wire [2:0]   load_partition;
  wire [5:0]   load_address;
  wire [5:0]   codebook;
  wire         act_accept;
  wire [1:0]   act_beat;
  wire         act_beat_zero;
  wire         act_beat_tile;
  wire         serial_idle;
  wire         serial_free;
  wire         read_issue;
  wire         act_free;
  wire         start_issue;
  wire         ingress_busy;

  // Partition buses
  wire         act_valid;
  wire [4:0]   act_row;
  wire [31:0]  act_data;
  wire         act_start;
  wire         act_zero;
  wire         act_tile;
  wire [23:0]  idx_ctl;
  wire [127:0] idx_data;
  wire [2:0]   drain_req;
  wire [7:0]   drain_valid;
  wire [255:0] drain_data;
  wire         cfg_format;
  wire         cfg_index_width;
  wire         credit_return;

  // Register access
  wire         reg_access;
  wire         reg_write;
  wire [11:0]  reg_address;
  wire [2:0]   reg_write_data;
  wire [31:0]  reg_read_data;
  wire         reg_error;

  mpe_ingress u_ingress (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .op_data        (op_data),
    .index_width    (cfg_index_width),
    .index_accept   (index_accept),
    .upper_start    (upper_start),
    .load_accept    (load_accept),
    .load_first     (load_first),
    .load_partition (load_partition),
    .load_address   (load_address),
    .codebook       (codebook),
    .act_accept     (act_accept),
    .act_beat       (act_beat),
    .act_beat_zero  (act_beat_zero),
    .act_beat_tile  (act_beat_tile),
    .serial_idle    (serial_idle),
    .serial_free    (serial_free),
    .read_issue     (read_issue),
    .act_free       (act_free),
    .start_issue    (start_issue),
    .busy           (ingress_busy),
    .act_valid      (act_valid),
    .act_row        (act_row),
    .act_data       (act_data),
    .act_start      (act_start),
    .act_zero       (act_zero),
    .act_tile       (act_tile),
    .idx_ctl        (idx_ctl),
    .idx_data       (idx_data)
  );

  mpe_sequencer #(
    .CREDITS (DRAIN_DEPTH + 1)
  ) u_sequencer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .active          (core_active),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data[17:0]),
    .cmd_done        (cmd_done),
    .cmd_done_tile   (cmd_done_tile),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .index_accept    (index_accept),
    .upper_start     (upper_start),
    .load_accept     (load_accept),
    .load_first      (load_first),
    .load_partition  (load_partition),
    .load_address    (load_address),
    .codebook        (codebook),
    .act_accept      (act_accept),
    .act_beat        (act_beat),
    .act_beat_zero   (act_beat_zero),
    .act_beat_tile   (act_beat_tile),
    .serial_idle     (serial_idle),
    .serial_free     (serial_free),
    .read_issue      (read_issue),
    .act_free        (act_free),
    .start_issue     (start_issue),
    .ingress_busy    (ingress_busy),
    .drain_req       (drain_req),
    .credit_return   (credit_return),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error)
  );

  mpe_apb_slave u_apb (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .core_reset_done (core_reset_done),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error)
  );

  mpe_drain #(
    .DEPTH (DRAIN_DEPTH)
  ) u_drain (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .active        (core_active),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .credit_return (credit_return)
  );

  // Partitions
  mpe_partition u_partition_0 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[0]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[2:0]),
    .idx_data        (idx_data[15:0]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[0]),
    .drain_data      (drain_data[31:0]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  mpe_partition u_partition_1 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[1]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[5:3]),
    .idx_data        (idx_data[31:16]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[1]),
    .drain_data      (drain_data[63:32]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  mpe_partition u_partition_2 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[2]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[8:6]),
    .idx_data        (idx_data[47:32]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[2]),
    .drain_data      (drain_data[95:64]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  mpe_partition u_partition_3 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[3]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[11:9]),
    .idx_data        (idx_data[63:48]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[3]),
    .drain_data      (drain_data[127:96]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  mpe_partition u_partition_4 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[4]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[14:12]),
    .idx_data        (idx_data[79:64]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[4]),
    .drain_data      (drain_data[159:128]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  mpe_partition u_partition_5 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[5]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[17:15]),
    .idx_data        (idx_data[95:80]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[5]),
    .drain_data      (drain_data[191:160]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  mpe_partition u_partition_6 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[6]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[20:18]),
    .idx_data        (idx_data[111:96]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[6]),
    .drain_data      (drain_data[223:192]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  mpe_partition u_partition_7 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[7]),
    .act_valid       (act_valid),
    .act_row         (act_row),
    .act_data        (act_data),
    .act_start       (act_start),
    .act_zero        (act_zero),
    .act_tile        (act_tile),
    .idx_ctl         (idx_ctl[23:21]),
    .idx_data        (idx_data[127:112]),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid[7]),
    .drain_data      (drain_data[255:224]),
    .cfg_format      (cfg_format),
    .cfg_index_width (cfg_index_width),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  assign scan_out[35:32] = 4'd0;

endmodule
