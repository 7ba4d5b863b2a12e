// APB slave and crossing

module mpe_apb_slave (
  input         apb_clk,
  input         apb_reset_n,
  input  [11:0] apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  // Only the bits that a register defines cross to the core side.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         core_clk,
  input         core_reset_n,
  input         core_reset_done,
  output        reg_access,
  output        reg_write,
  output [11:0] reg_address,
  output [2:0]  reg_write_data,
  input  [31:0] reg_read_data,
  input         reg_error
);

  // APB side

  reg        request;
  reg        abandoned;
  reg        response;
  reg        response_error;
  reg [31:0] response_data;
  reg [11:0] request_address;
  reg [2:0]  request_data;
  reg        request_write;

  wire        acknowledge_synced;
  wire        core_running;
  reg         acknowledge;
  reg         core_error;
  reg  [31:0] core_read_data;

  mpe_sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  mpe_sync_bit u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_reset_done),
    .data_out (core_running)
  );

  // Start an access once the previous handshake has fully returned to idle.
  // A raised request always waits for the acknowledge, even through a core
  // reset, because the core may have executed it before the reset was seen
  // here, and only the acknowledge tells.
  wire access = apb_psel & apb_penable & ~response;
  wire start = access & ~request & (~acknowledge_synced | ~core_running);
  wire raise = start & core_running;
  wire answered = request & acknowledge_synced;

  // An APB reset keeps a request that is raised and not yet answered, and
  // drops only its response. The core side may already have taken the
  // request, and an answer that came after a dropped request would be taken
  // for the next one.
  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request <= request & ~acknowledge_synced;
      abandoned <= request & ~acknowledge_synced;
      response <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (start & ~core_running) begin
      response <= 1'b1;
      response_error <= 1'b1;
      response_data <= 32'd0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (answered) begin
      request <= 1'b0;
      abandoned <= 1'b0;
      response <= ~abandoned;
      response_error <= core_error;
      response_data <= core_read_data;
    end else begin
      response <= 1'b0;
    end
  end

  // Hold the request fields without reset, so that a request cut by an APB
  // reset is seen by the core side either whole or not at all.
  always @(posedge apb_clk) begin
    if (apb_reset_n & raise) begin
      request_address <= apb_paddr;
      request_data <= apb_pwdata[2:0];
      request_write <= apb_pwrite;
    end
  end

  assign apb_prdata = response_data;
  assign apb_pready = response & apb_reset_n;
  assign apb_pslverr = response_error;

  // Core side

  wire request_synced;

  mpe_sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  wire new_request = request_synced & ~acknowledge;

  // Answer requests through a core reset instead of clearing the handshake.
  // A cleared acknowledge looks to the APB side like the end of the previous
  // transfer, and cleared answer registers can be sampled as a good read of
  // zero. A request taken while the core is in reset fails and is not executed.
  // The acknowledge is also raised with an error while the core is in reset,
  // so that the APB side's reset can tell an idle handshake from a raised
  // request from power-on.
  always @(posedge core_clk) begin
    if (new_request) begin
      acknowledge <= 1'b1;
      core_error <= ~core_reset_n | reg_error;
      core_read_data <= {32{core_reset_n}} & reg_read_data;
    end else if (!core_reset_n) begin
      acknowledge <= 1'b1;
      if (!acknowledge) begin
        core_error <= 1'b1;
        core_read_data <= 32'd0;
      end
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  assign reg_access = new_request & core_reset_n;
  assign reg_write = request_write;
  assign reg_address = request_address;
  assign reg_write_data = request_data;

endmodule
