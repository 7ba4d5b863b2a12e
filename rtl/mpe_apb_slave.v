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
  wire start = access & ~request & ~acknowledge_synced;
  wire raise = start & core_running;

  // An APB reset drops a raised request without waiting for its acknowledge.
  // The core side releases it within four core_clk periods, inside the
  // shortest APB reset, so no late acknowledge can meet the next request.
  always @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      response <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (start & ~core_running) begin
      response <= 1'b1;
      response_error <= 1'b1;
      response_data <= 32'd0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (request & acknowledge_synced) begin
      request <= 1'b0;
      response <= 1'b1;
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
  always @(posedge core_clk) begin
    if (new_request) begin
      acknowledge <= 1'b1;
      core_error <= ~core_reset_n | reg_error;
      core_read_data <= {32{core_reset_n}} & reg_read_data;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  assign reg_access = new_request & core_reset_n;
  assign reg_write = request_write;
  assign reg_address = request_address;
  assign reg_write_data = request_data;

endmodule
