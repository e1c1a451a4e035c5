// Front end: dose floor clamp, base-2 log and window multiply, FFT_LANES pixels per cycle.
// The log is the leading-one position followed by LOG_TABLE on the next eight bits. The window quadrant
// memory is read at the first pixel of every group of four, where the pixel's mirrored quadrant index
// addresses it, and the word is held for the other three pixels. Register bank writes to the memory take
// the first cycle without a read.
module csm_front_end #(
  parameter int FFT_LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Pixels from the frame input
  input  logic                       issue_valid,
  input  logic [5:0]                 issue_x,
  input  logic [5:0]                 issue_y,
  input  logic [FFT_LANES-1:0][15:0] issue_pixel,

  // Settings of the frame in its row pass
  input  logic [15:0]                dose_floor,
  input  logic                       window_enable,

  // Window memory writes
  input  logic                       window_write_request,
  input  logic [7:0]                 window_write_address,
  input  logic [63:0]                window_write_data,
  output logic                       window_write_done,

  // Samples to the FFT input register
  output logic                       sample_valid,
  output logic [FFT_LANES-1:0][15:0] sample
);

  // floor(256 * log2(1 + i / 256) + 0.5)
  localparam logic [7:0] LOG_TABLE [256] = '{
    8'd0, 8'd1, 8'd3, 8'd4, 8'd6, 8'd7, 8'd9, 8'd10, 8'd11, 8'd13, 8'd14, 8'd16, 8'd17, 8'd18, 8'd20, 8'd21,
    8'd22, 8'd24, 8'd25, 8'd26, 8'd28, 8'd29, 8'd30, 8'd32, 8'd33, 8'd34, 8'd36, 8'd37, 8'd38, 8'd40, 8'd41, 8'd42,
    8'd44, 8'd45, 8'd46, 8'd47, 8'd49, 8'd50, 8'd51, 8'd52, 8'd54, 8'd55, 8'd56, 8'd57, 8'd59, 8'd60, 8'd61, 8'd62,
    8'd63, 8'd65, 8'd66, 8'd67, 8'd68, 8'd69, 8'd71, 8'd72, 8'd73, 8'd74, 8'd75, 8'd77, 8'd78, 8'd79, 8'd80, 8'd81,
    8'd82, 8'd84, 8'd85, 8'd86, 8'd87, 8'd88, 8'd89, 8'd90, 8'd92, 8'd93, 8'd94, 8'd95, 8'd96, 8'd97, 8'd98, 8'd99,
    8'd100, 8'd102, 8'd103, 8'd104, 8'd105, 8'd106, 8'd107, 8'd108, 8'd109, 8'd110, 8'd111, 8'd112, 8'd113, 8'd114, 8'd116, 8'd117,
    8'd118, 8'd119, 8'd120, 8'd121, 8'd122, 8'd123, 8'd124, 8'd125, 8'd126, 8'd127, 8'd128, 8'd129, 8'd130, 8'd131, 8'd132, 8'd133,
    8'd134, 8'd135, 8'd136, 8'd137, 8'd138, 8'd139, 8'd140, 8'd141, 8'd142, 8'd143, 8'd144, 8'd145, 8'd146, 8'd147, 8'd148, 8'd149,
    8'd150, 8'd151, 8'd152, 8'd153, 8'd154, 8'd155, 8'd155, 8'd156, 8'd157, 8'd158, 8'd159, 8'd160, 8'd161, 8'd162, 8'd163, 8'd164,
    8'd165, 8'd166, 8'd167, 8'd168, 8'd169, 8'd169, 8'd170, 8'd171, 8'd172, 8'd173, 8'd174, 8'd175, 8'd176, 8'd177, 8'd178, 8'd178,
    8'd179, 8'd180, 8'd181, 8'd182, 8'd183, 8'd184, 8'd185, 8'd185, 8'd186, 8'd187, 8'd188, 8'd189, 8'd190, 8'd191, 8'd192, 8'd192,
    8'd193, 8'd194, 8'd195, 8'd196, 8'd197, 8'd198, 8'd198, 8'd199, 8'd200, 8'd201, 8'd202, 8'd203, 8'd203, 8'd204, 8'd205, 8'd206,
    8'd207, 8'd208, 8'd208, 8'd209, 8'd210, 8'd211, 8'd212, 8'd212, 8'd213, 8'd214, 8'd215, 8'd216, 8'd216, 8'd217, 8'd218, 8'd219,
    8'd220, 8'd220, 8'd221, 8'd222, 8'd223, 8'd224, 8'd224, 8'd225, 8'd226, 8'd227, 8'd228, 8'd228, 8'd229, 8'd230, 8'd231, 8'd231,
    8'd232, 8'd233, 8'd234, 8'd234, 8'd235, 8'd236, 8'd237, 8'd238, 8'd238, 8'd239, 8'd240, 8'd241, 8'd241, 8'd242, 8'd243, 8'd244,
    8'd244, 8'd245, 8'd246, 8'd247, 8'd247, 8'd248, 8'd249, 8'd249, 8'd250, 8'd251, 8'd252, 8'd252, 8'd253, 8'd254, 8'd255, 8'd255
  };

  function automatic logic [3:0] leading_one(input logic [15:0] value);
    leading_one = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  endfunction

  // Window memory port
  logic        window_read;
  logic        window_write;
  logic [4:0]  quadrant_y;
  logic [2:0]  quadrant_group;
  logic [7:0]  window_address;
  logic [63:0] window_word;

  assign window_read    = issue_valid && issue_x[1:0] == 2'd0;
  assign window_write   = window_write_request && !window_write_done && !window_read;
  assign quadrant_y     = issue_y[5] ? issue_y[4:0] : ~issue_y[4:0];
  assign quadrant_group = issue_x[5] ? issue_x[4:2] : ~issue_x[4:2];
  assign window_address = window_write ? window_write_address : {quadrant_y, quadrant_group};

  csm_sram_256x64 window_memory (
    .clk         (clk),
    .chip_enable (window_read || window_write),
    .write_enable(window_write),
    .address     (window_address),
    .write_data  (window_write_data),
    .read_data   (window_word)
  );

  // The done pulse holds off a second write until the bank has lowered its request
  always_ff @(posedge clk) begin
    if (reset) begin
      window_write_done <= 1'b0;
    end else begin
      window_write_done <= window_write;
    end
  end

  // Clamp and leading one
  // A clamped value of zero (count and floor both 0) gives exponent 0 and fraction 0, the same log as 1.
  logic                       clamp_valid;
  logic                       clamp_fresh;
  logic                       clamp_enable;
  logic [FFT_LANES-1:0][15:0] clamp_value;
  logic [FFT_LANES-1:0][3:0]  clamp_exponent;
  logic [FFT_LANES-1:0][1:0]  clamp_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    clamp_fresh  <= window_read;
    clamp_enable <= window_enable;
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      logic [15:0] clamped;
      logic [1:0]  column;
      clamped = issue_pixel[lane] > dose_floor ? issue_pixel[lane] : dose_floor;
      column  = issue_x[1:0] | 2'(lane);
      clamp_value[lane]    <= clamped;
      clamp_exponent[lane] <= leading_one(clamped);
      clamp_select[lane]   <= issue_x[5] ? column : ~column;
    end
  end

  // Table lookup and window coefficient
  logic                       log_valid;
  logic                       held_clk;
  logic [63:0]                held_word;
  logic [63:0]                current_word;
  logic [FFT_LANES-1:0][11:0] log_value;
  logic [FFT_LANES-1:0][15:0] log_weight;

  assign current_word = clamp_fresh ? window_word : held_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= clamp_valid;
    end
  end

  // The held word changes once per four pixels, so it gets a clock gate in place of a load mux
  csm_clock_gate held_gate (
    .clk        (clk),
    .enable     (clamp_fresh),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= window_word;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      logic [7:0]  fraction;
      logic [15:0] coefficient;
      fraction    = 8'((clamp_value[lane] << (4'd15 - clamp_exponent[lane])) >> 7);
      coefficient = current_word[16 * clamp_select[lane] +: 16];
      log_value[lane]  <= {clamp_exponent[lane], LOG_TABLE[fraction]};
      log_weight[lane] <= !clamp_enable || coefficient[15] ? 16'h8000 : coefficient;
    end
  end

  // Window multiply, two 12 x 8 bit partial products
  logic                       product_valid;
  logic [FFT_LANES-1:0][19:0] product_low;
  logic [FFT_LANES-1:0][19:0] product_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      sample_valid  <= 1'b0;
    end else begin
      product_valid <= log_valid;
      sample_valid  <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      product_low[lane]  <= log_value[lane] * log_weight[lane][7:0];
      product_high[lane] <= log_value[lane] * log_weight[lane][15:8];
    end
  end

  // Sum of the partial products, rounded
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      logic [27:0] total;
      total = 28'(product_low[lane]) + {product_high[lane], 8'd0} + 28'd4096;
      sample[lane] <= 16'(total >> 13);
    end
  end

endmodule
