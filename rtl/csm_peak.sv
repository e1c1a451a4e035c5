// Peak unit: finds the two lattice peaks of a frame in the column-pass output of the FFT.
// While the column pass streams by, we keep the power of every sample inside the two 7x7 windows.
// Afterwards both windows are searched for their maximum in parallel, one candidate per cycle, and
// each axis gets a parabola fit whose quotient comes from the shared divider (a.u, a.v, b.u, b.v).
// The four offsets and the window centers give the two vectors in Q6.8 pixels.
module csm_peak
  import csm_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // FFT output bus
  input  logic                       out_valid,
  input  logic                       out_first,
  input  logic [FFT_LANES-1:0][15:0] out_re,
  input  logic [FFT_LANES-1:0][15:0] out_im,
  input  logic [5:0]                 out_index,
  input  fft_tag_t                   out_tag,

  // windows from the tracker
  input  logic [5:0]                 window_a_u,
  input  logic [5:0]                 window_a_v,
  input  logic [5:0]                 window_b_u,
  input  logic [5:0]                 window_b_v,
  input  logic                       search_radius_two,

  // result to the tracker
  output logic                       peak_done,
  output logic [13:0]                peak_a_x,
  output logic [13:0]                peak_a_y,
  output logic [13:0]                peak_b_x,
  output logic [13:0]                peak_b_y,
  output logic                       peak_a_invalid,
  output logic                       peak_b_invalid
);

  // Column-pass outputs stay near 2^14 in modulus, so 30 bits hold re^2 + im^2 with margin.
  localparam int POWER_WIDTH = 30;
  localparam logic [5:0] LAST_INDEX = (FFT_LANES == 2) ? 6'd31 : 6'd63;

  // Window latch and hit test
  //
  // The hit test runs on the FFT bus, so that the squarer operands load only for samples that are
  // kept and stay quiet for the rest of the pass. At the first output of a pass the windows are
  // latched and the test already uses the incoming values.

  logic            column_output;
  logic            pass_start;
  logic [1:0][5:0] center_u;
  logic [1:0][5:0] center_v;
  logic [1:0][5:0] window_u;
  logic [1:0][5:0] window_v;
  logic            radius_two;

  logic [1:0][5:0]                column_offset;
  logic [1:0][FFT_LANES-1:0][5:0] row_offset;
  logic [1:0][FFT_LANES-1:0]      bus_hit;
  logic [FFT_LANES-1:0]           lane_kept;

  assign column_output = out_valid && out_tag.column_pass;
  assign pass_start    = column_output && out_first && out_tag.index == 6'd0;

  always_comb begin
    window_u[0] = pass_start ? window_a_u : center_u[0];
    window_v[0] = pass_start ? window_a_v : center_v[0];
    window_u[1] = pass_start ? window_b_u : center_u[1];
    window_v[1] = pass_start ? window_b_v : center_v[1];

    for (int window = 0; window < 2; window++) begin
      column_offset[window] = out_tag.index - window_u[window] + 6'd3;
      for (int lane = 0; lane < FFT_LANES; lane++) begin
        row_offset[window][lane] = (out_index | 6'(32 * lane)) - window_v[window] + 6'd3;
        bus_hit[window][lane]    = column_output && column_offset[window] < 6'd7
                                   && row_offset[window][lane] < 6'd7;
      end
    end

    for (int lane = 0; lane < FFT_LANES; lane++) begin
      lane_kept[lane] = bus_hit[0][lane] || bus_hit[1][lane];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      center_u   <= window_u;
      center_v   <= window_v;
      radius_two <= search_radius_two;
    end
  end

  // Operand register

  logic                            input_end;
  logic [1:0][FFT_LANES-1:0]       input_hit;
  logic [1:0][FFT_LANES-1:0][2:0]  input_row;
  logic [1:0][2:0]                 input_column;
  logic [FFT_LANES-1:0][15:0]      input_re;
  logic [FFT_LANES-1:0][15:0]      input_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_end <= 1'b0;
      input_hit <= '0;
    end else begin
      input_end <= column_output && out_tag.last && out_index == LAST_INDEX;
      input_hit <= bus_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      input_column[window] <= column_offset[window][2:0];
      for (int lane = 0; lane < FFT_LANES; lane++) begin
        input_row[window][lane] <= row_offset[window][lane][2:0];
      end
    end
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      if (lane_kept[lane]) begin
        input_re[lane] <= out_re[lane];
        input_im[lane] <= out_im[lane];
      end
    end
  end

  // Partial squares
  //
  // Each 16-bit component is split into a signed high byte and an unsigned low byte, so that the
  // square is formed from three 8-bit products here and summed in the next stage.

  logic                                 product_end;
  logic [1:0][FFT_LANES-1:0]            hit;
  logic [1:0][FFT_LANES-1:0][2:0]       hit_row;
  logic [1:0][2:0]                      hit_column;
  logic [FFT_LANES-1:0][1:0][14:0]      square_high;
  logic [FFT_LANES-1:0][1:0][15:0]      middle;
  logic [FFT_LANES-1:0][1:0][15:0]      square_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_end <= 1'b0;
      hit         <= '0;
    end else begin
      product_end <= input_end;
      hit         <= input_hit;
    end
  end

  always_ff @(posedge clk) begin
    hit_row    <= input_row;
    hit_column <= input_column;
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      if (input_hit[0][lane] || input_hit[1][lane]) begin
        square_high[lane][0] <= 15'($signed(input_re[lane][15:8]) * $signed(input_re[lane][15:8]));
        square_high[lane][1] <= 15'($signed(input_im[lane][15:8]) * $signed(input_im[lane][15:8]));
        middle[lane][0]      <= 16'($signed(input_re[lane][15:8]) * $signed({1'b0, input_re[lane][7:0]}));
        middle[lane][1]      <= 16'($signed(input_im[lane][15:8]) * $signed({1'b0, input_im[lane][7:0]}));
        square_low[lane][0]  <= 16'(input_re[lane][7:0] * input_re[lane][7:0]);
        square_low[lane][1]  <= 16'(input_im[lane][7:0] * input_im[lane][7:0]);
      end
    end
  end

  // Power and write selection

  logic [FFT_LANES-1:0][31:0]            lane_sum;
  logic [FFT_LANES-1:0][POWER_WIDTH-1:0] lane_power;

  always_comb begin
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      lane_sum[lane] = '0;
      for (int part = 0; part < 2; part++) begin
        lane_sum[lane] = lane_sum[lane]
                         + {1'b0, square_high[lane][part], 16'd0}
                         + {{7{middle[lane][part][15]}}, middle[lane][part], 9'd0}
                         + {16'd0, square_low[lane][part]};
      end
      lane_power[lane] = lane_sum[lane][POWER_WIDTH-1:0];
    end
  end

  logic                        capture_end;
  logic [1:0]                  write_enable;
  logic [1:0][2:0]             write_row;
  logic [1:0][2:0]             write_column;
  logic [1:0][POWER_WIDTH-1:0] write_power;

  // At two lanes the samples v and v+32 never fall into one window, so one lane is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_end  <= 1'b0;
      write_enable <= '0;
    end else begin
      capture_end <= product_end;
      for (int window = 0; window < 2; window++) begin
        write_enable[window] <= |hit[window];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      write_column[window] <= hit_column[window];
      if (FFT_LANES == 2 && hit[window][FFT_LANES-1]) begin
        write_row[window]   <= hit_row[window][FFT_LANES-1];
        write_power[window] <= lane_power[FFT_LANES-1];
      end else begin
        write_row[window]   <= hit_row[window][0];
        write_power[window] <= lane_power[0];
      end
    end
  end

  // Window storage
  //
  // Each entry is written once per frame, so it gets its own clock gate in place of a load mux.
  // Every position of a window appears exactly once in a column pass, so nothing needs clearing.

  logic [POWER_WIDTH-1:0] stored [2][7][7];

  for (genvar window = 0; window < 2; window++) begin : window_store
    for (genvar row = 0; row < 7; row++) begin : store_row
      for (genvar column = 0; column < 7; column++) begin : store_entry
        // the corners are never read, so they get no storage
        if ((row == 0 || row == 6) && (column == 0 || column == 6)) begin : corner
          assign stored[window][row][column] = '0;
        end else begin : entry
          logic                   gated_clk;
          logic [POWER_WIDTH-1:0] power;

          csm_clock_gate gate (
            .clk         (clk),
            .enable      (write_enable[window] && write_row[window] == 3'(row)
                          && write_column[window] == 3'(column)),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
          );

          always_ff @(posedge gated_clk) begin
            power <= write_power[window];
          end

          assign stored[window][row][column] = power;
        end
      end
    end
  end

  // Control

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SEARCH_DRAIN,
    FIT,
    FIT_DRAIN,
    ASSEMBLE
  } state_t;

  state_t state;

  logic [2:0] search_low;
  logic [2:0] search_high;

  assign search_low  = radius_two ? 3'd1 : 3'd2;
  assign search_high = radius_two ? 3'd5 : 3'd4;

  // read ports, one per window
  logic [1:0][2:0]             read_row;
  logic [1:0][2:0]             read_column;
  logic [1:0][POWER_WIDTH-1:0] read_value;

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      read_value[window] <= stored[window][read_row[window]][read_column[window]];
    end
  end

  // search pipeline
  logic [2:0] search_row;
  logic [2:0] search_column;
  logic       address_valid;
  logic       value_valid;
  logic [2:0] value_row;
  logic [2:0] value_column;

  logic [1:0][POWER_WIDTH-1:0] maximum;
  logic [1:0][2:0]             maximum_row;
  logic [1:0][2:0]             maximum_column;

  // fit sequence
  logic [1:0]             job;
  logic [2:0]             step;
  logic                   job_window;
  logic                   job_axis;
  logic [POWER_WIDTH-1:0] minus_power;
  logic [POWER_WIDTH-1:0] plus_power;
  logic [POWER_WIDTH-1:0] center_power;

  logic                   fit_valid;
  logic signed [30:0]     numerator;
  logic [31:0]            denominator;
  logic [4:0]             shift;
  logic [23:0]            divide_n;
  logic [23:0]            divide_d;

  logic                   divide_start;
  logic                   divide_ready;
  logic                   divide_busy;
  logic [1:0]             divide_job;
  logic                   divide_done;
  logic [23:0]            divide_q;
  logic [23:0]            divide_r;

  logic [3:0]             axis_invalid;
  logic [3:0][8:0]        delta;

  assign job_window   = job[1];
  assign job_axis     = job[0];
  assign plus_power   = read_value[job_window];
  assign center_power = maximum[job_window];

  assign divide_start = state == FIT && step == 3'd6 && fit_valid && divide_ready;

  // parabola terms
  logic [POWER_WIDTH:0] side_sum;
  logic [POWER_WIDTH:0] center_twice;
  logic                 axis_valid;

  assign side_sum     = {1'b0, minus_power} + {1'b0, plus_power};
  assign center_twice = {center_power, 1'b0};
  assign axis_valid   = minus_power <= center_power && plus_power <= center_power
                        && side_sum < center_twice;

  // bit length of the denominator beyond 15 bits
  logic [5:0] bit_length;

  always_comb begin
    bit_length = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (denominator[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  end

  // scaled numerator, floor division by a power of two
  logic signed [30:0] numerator_scaled;

  assign numerator_scaled = numerator >>> shift;

  // quotient clamp
  logic signed [8:0] divide_delta;

  always_comb begin
    if ($signed(divide_q) > 24'sd128) begin
      divide_delta = 9'sd128;
    end else if ($signed(divide_q) < -24'sd128) begin
      divide_delta = -9'sd128;
    end else begin
      divide_delta = divide_q[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      address_valid <= 1'b0;
      value_valid   <= 1'b0;
      divide_busy   <= 1'b0;
      peak_done     <= 1'b0;
    end else begin
      peak_done     <= 1'b0;
      value_valid   <= address_valid;
      address_valid <= state == SEARCH;

      if (divide_start) begin
        divide_busy <= 1'b1;
      end else if (divide_done) begin
        divide_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (capture_end) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_row == search_high && search_column == search_high) begin
            state <= SEARCH_DRAIN;
          end
        end
        SEARCH_DRAIN: begin
          if (!address_valid && !value_valid) begin
            state <= FIT;
          end
        end
        FIT: begin
          if (step == 3'd6 && (!fit_valid || divide_ready) && job == 2'd3) begin
            state <= FIT_DRAIN;
          end
        end
        FIT_DRAIN: begin
          if (!divide_busy) begin
            state <= ASSEMBLE;
          end
        end
        ASSEMBLE: begin
          state     <= IDLE;
          peak_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // search addresses, dv outer and du inner
    if (state == IDLE) begin
      search_row    <= search_low;
      search_column <= search_low;
      for (int window = 0; window < 2; window++) begin
        maximum[window]        <= '0;
        maximum_row[window]    <= search_low;
        maximum_column[window] <= search_low;
      end
    end

    if (state == SEARCH) begin
      for (int window = 0; window < 2; window++) begin
        read_row[window]    <= search_row;
        read_column[window] <= search_column;
      end
      if (search_column == search_high) begin
        search_column <= search_low;
        search_row    <= search_row + 1'b1;
      end else begin
        search_column <= search_column + 1'b1;
      end
    end

    value_row    <= read_row[0];
    value_column <= read_column[0];

    // strictly greater replaces, so the first maximum wins
    if (value_valid) begin
      for (int window = 0; window < 2; window++) begin
        if (read_value[window] > maximum[window]) begin
          maximum[window]        <= read_value[window];
          maximum_row[window]    <= value_row;
          maximum_column[window] <= value_column;
        end
      end
    end

    // fit steps
    if (state == SEARCH_DRAIN) begin
      job  <= 2'd0;
      step <= 3'd0;
    end

    if (state == FIT) begin
      if (step != 3'd6) begin
        step <= step + 1'b1;
      end

      case (step)
        3'd0: begin
          for (int window = 0; window < 2; window++) begin
            read_row[window]    <= maximum_row[window] - {2'd0, job_axis};
            read_column[window] <= maximum_column[window] - {2'd0, !job_axis};
          end
        end
        3'd1: begin
          for (int window = 0; window < 2; window++) begin
            read_row[window]    <= maximum_row[window] + {2'd0, job_axis};
            read_column[window] <= maximum_column[window] + {2'd0, !job_axis};
          end
        end
        3'd2: begin
          minus_power <= read_value[job_window];
        end
        3'd3: begin
          fit_valid   <= axis_valid;
          numerator   <= $signed({1'b0, plus_power}) - $signed({1'b0, minus_power});
          denominator <= {center_twice - side_sum, 1'b0};
        end
        3'd4: begin
          shift <= (bit_length > 6'd15) ? 5'(bit_length - 6'd15) : 5'd0;
        end
        3'd5: begin
          divide_n <= {numerator_scaled[15:0], 8'd0};
          divide_d <= 24'(denominator >> shift);
        end
        3'd6: begin
          if (!fit_valid || divide_ready) begin
            axis_invalid[job] <= !fit_valid;
            if (!fit_valid) begin
              delta[job] <= '0;
            end
            job  <= job + 1'b1;
            step <= 3'd0;
          end
        end
        default: begin
        end
      endcase
    end

    if (divide_start) begin
      divide_job <= job;
    end

    if (divide_done) begin
      delta[divide_job] <= divide_delta;
    end

    // vector assembly
    if (state == ASSEMBLE) begin
      peak_a_x       <= {center_u[0] + 6'(maximum_column[0]) - 6'd3, 8'd0} + 14'($signed(delta[0]));
      peak_a_y       <= {center_v[0] + 6'(maximum_row[0]) - 6'd3, 8'd0} + 14'($signed(delta[1]));
      peak_b_x       <= {center_u[1] + 6'(maximum_column[1]) - 6'd3, 8'd0} + 14'($signed(delta[2]));
      peak_b_y       <= {center_v[1] + 6'(maximum_row[1]) - 6'd3, 8'd0} + 14'($signed(delta[3]));
      peak_a_invalid <= axis_invalid[0] || axis_invalid[1];
      peak_b_invalid <= axis_invalid[2] || axis_invalid[3];
    end
  end

  csm_divider #(
    .WIDTH (24)
  ) divider (
    .clk        (clk),
    .reset      (reset),
    .inp_valid  (divide_start),
    .inp_ready  (divide_ready),
    .inp_n      (divide_n),
    .inp_d      (divide_d),
    .inp_signed (1'b1),
    .outp_valid (divide_done),
    .outp_ready (1'b1),
    .outp_q     (divide_q),
    .outp_r     (divide_r)
  );

endmodule
