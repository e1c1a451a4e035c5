// Register port, reg_clk side of the four-phase handshake
//
// A request seen at the port registers is held in request_* and raised as a level
// to the clk side. When the synchronized acknowledge arrives, we capture the clk
// side's read data and drop the request. reg_ack follows two cycles later, and only
// if neither reset has appeared in the meantime.
module csm_register_port (
  input  logic        reg_clk,
  input  logic        warning,
  input  logic        reset,
  input  logic        core_warning,
  input  logic        core_reset,

  // Port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To and from the clk side
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // Port registers
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;

  always_ff @(posedge reg_clk) begin
    port_request <= reg_req;
    port_write <= reg_we;
    port_address <= reg_addr;
    port_data <= reg_wdata;
  end

  // Acknowledge from the clk side
  logic acknowledge_synchronized;

  csm_synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_synchronizer (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synchronized)
  );

  // Handshake clears
  logic own_clear;
  logic clear;

  assign own_clear = warning || reset;
  assign clear = own_clear || core_warning || core_reset;

  // Request level
  logic settle_first;
  logic settle_last;
  logic finished;
  logic start;
  logic capture;

  assign start = port_request && !request && !settle_first && !settle_last && !finished && !acknowledge_synchronized;
  assign capture = request && acknowledge_synchronized;

  always_ff @(posedge reg_clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (capture) begin
      request <= 1'b0;
    end
  end

  // Held request fields, qualified by request
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= port_write;
      request_address <= port_address;
      request_data <= port_data;
    end
  end

  // Read data capture
  always_ff @(posedge reg_clk) begin
    if (clear) begin
      reg_rdata <= '0;
    end else if (capture) begin
      reg_rdata <= read_data;
    end
  end

  // A core reset clears the clk side's read data while the acknowledge can still
  // look high here for two cycles. The core reset reaches core_warning within two
  // cycles of any such capture, so we hold reg_ack back for two cycles and drop
  // the transfer if a reset shows up.
  always_ff @(posedge reg_clk) begin
    if (clear) begin
      settle_first <= 1'b0;
      settle_last <= 1'b0;
    end else begin
      settle_first <= capture;
      settle_last <= settle_first;
    end
  end

  // Acknowledge to the master
  always_ff @(posedge reg_clk) begin
    if (clear) begin
      reg_ack <= 1'b0;
    end else if (settle_last) begin
      reg_ack <= 1'b1;
    end else if (!port_request) begin
      reg_ack <= 1'b0;
    end
  end

  // A core reset forces reg_ack low while the master may still hold reg_req. finished
  // survives it, so a completed transfer is not carried out a second time.
  always_ff @(posedge reg_clk) begin
    if (own_clear) begin
      finished <= 1'b0;
    end else if (settle_last && !clear) begin
      finished <= 1'b1;
    end else if (!port_request) begin
      finished <= 1'b0;
    end
  end

endmodule
