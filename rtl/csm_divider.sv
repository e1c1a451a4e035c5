// Restoring divider after MulticycleDiv of the smolarith API documentation, section Division.
// Operands are latched, converted to magnitudes, divided one quotient bit per cycle and converted
// back, so a result appears WIDTH + 3 cycles after the accepting cycle. Divide by zero gives an
// all-ones quotient and the dividend as remainder; the signed overflow case falls out naturally.
module csm_divider #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             inp_valid,
  output logic             inp_ready,
  input  logic [WIDTH-1:0] inp_n,
  input  logic [WIDTH-1:0] inp_d,
  input  logic             inp_signed,

  output logic             outp_valid,
  input  logic             outp_ready,
  output logic [WIDTH-1:0] outp_q,
  output logic [WIDTH-1:0] outp_r
);

  localparam int COUNT_WIDTH = $clog2(WIDTH);

  typedef enum logic [1:0] {
    IDLE,
    CONVERT,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;
  logic [COUNT_WIDTH-1:0] count;

  // latched operands
  logic [WIDTH-1:0] held_n;
  logic [WIDTH-1:0] held_d;
  logic             held_signed;

  // working registers
  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] quotient;
  logic [WIDTH-1:0] divisor;
  logic             negate_quotient;
  logic             negate_remainder;

  logic             negative_n;
  logic             negative_d;
  logic [WIDTH:0]   shifted;
  logic [WIDTH:0]   trial;

  assign inp_ready = (state == IDLE) && (!outp_valid || outp_ready);

  assign negative_n = held_signed && held_n[WIDTH-1];
  assign negative_d = held_signed && held_d[WIDTH-1];

  // one restoring step
  assign shifted = {remainder, quotient[WIDTH-1]};
  assign trial   = shifted - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      outp_valid <= 1'b0;
    end else begin
      if (outp_valid && outp_ready) begin
        outp_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (inp_valid && inp_ready) begin
            state <= CONVERT;
          end
        end
        CONVERT: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (count == COUNT_WIDTH'(WIDTH - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state      <= IDLE;
          outp_valid <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // input latch
    if (state == IDLE && inp_valid && inp_ready) begin
      held_n      <= inp_n;
      held_d      <= inp_d;
      held_signed <= inp_signed;
    end

    // sign conversion
    if (state == CONVERT) begin
      remainder        <= '0;
      quotient         <= negative_n ? -held_n : held_n;
      divisor          <= negative_d ? -held_d : held_d;
      negate_quotient  <= (negative_n != negative_d) && (held_d != '0);
      negate_remainder <= negative_n;
      count            <= '0;
    end

    // quotient bits, most significant first
    if (state == DIVIDE) begin
      if (!trial[WIDTH]) begin
        remainder <= trial[WIDTH-1:0];
        quotient  <= {quotient[WIDTH-2:0], 1'b1};
      end else begin
        remainder <= shifted[WIDTH-1:0];
        quotient  <= {quotient[WIDTH-2:0], 1'b0};
      end
      count <= count + 1'b1;
    end

    // conversion back
    if (state == FINISH) begin
      outp_q <= negate_quotient ? -quotient : quotient;
      outp_r <= negate_remainder ? -remainder : remainder;
    end
  end

endmodule
