// Tracker: predicts the two peak windows of each frame and turns the peak unit's vectors into a record.
// Prepare reads the previous line's entry at the current position and moves the windows along with
// the change between neighbouring lines. Finish stores the frame's track values for the next line,
// forms the deformation with one pipelined multiplier used eight times, and hands the record on.
// A frame is prepared only after the previous one has finished, so one descriptor copy is enough.
module csm_tracker
  import csm_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // sequencer
  input  logic          prepare_valid,
  input  descriptor_t   prepare_descriptor,
  output logic          prepare_done,

  // windows to the peak unit
  output logic [5:0]    window_a_u,
  output logic [5:0]    window_a_v,
  output logic [5:0]    window_b_u,
  output logic [5:0]    window_b_v,
  output logic          search_radius_two,

  // peak unit
  input  logic          peak_done,
  input  logic [13:0]   peak_a_x,
  input  logic [13:0]   peak_a_y,
  input  logic [13:0]   peak_b_x,
  input  logic [13:0]   peak_b_y,
  input  logic          peak_a_invalid,
  input  logic          peak_b_invalid,

  // result output
  output logic          record_valid,
  output logic [127:0]  record_data,
  input  logic          record_ready
);

  // Component order everywhere: a_x, a_y, b_x, b_y
  typedef logic [3:0][13:0] vectors_t;
  typedef logic [3:0][5:0]  centers_t;

  // window center of a Q6.8 value
  function automatic logic [5:0] round_center(input logic [13:0] value);
    logic [13:0] sum;
    sum = value + 14'd128;
    return sum[13:8];
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PREPARE_ACCESS,
    PREPARE_CENTER,
    DEFORM,
    RECORD
  } state_t;

  state_t state;

  // line state
  logic [8:0]  previous_length;
  logic [8:0]  current_length;
  logic [8:0]  index;
  logic [7:0]  position;
  vectors_t    previous_entry;
  vectors_t    track_last;

  // frame state
  descriptor_t descriptor;
  logic        line_start;
  logic        read_needed;
  logic        outstanding;
  centers_t    centers;

  // previous-line memory
  logic        memory_chip_enable;
  logic        memory_write_enable;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  csm_sram_256x64 previous_line (
    .clk          (clk),
    .chip_enable  (memory_chip_enable),
    .write_enable (memory_write_enable),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  // Prepare

  logic       new_line;
  logic [8:0] next_previous_length;
  logic [8:0] next_index;
  logic       next_read_needed;

  always_comb begin
    new_line = prepare_descriptor.sol || prepare_descriptor.scan_start;
    if (new_line) begin
      next_previous_length = prepare_descriptor.scan_start ? 9'd0 : current_length;
      next_index           = 9'd0;
    end else begin
      next_previous_length = previous_length;
      next_index           = index[8] ? index : index + 1'b1;
    end
    next_read_needed = next_index < next_previous_length;
  end

  vectors_t entry_read;
  vectors_t start_vectors;
  centers_t predicted;

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      entry_read[component] = memory_read_data[16 * component +: 14];
    end
    start_vectors[0] = descriptor.configuration.start_a_x;
    start_vectors[1] = descriptor.configuration.start_a_y;
    start_vectors[2] = descriptor.configuration.start_b_x;
    start_vectors[3] = descriptor.configuration.start_b_y;

    for (int component = 0; component < 4; component++) begin
      if (line_start) begin
        predicted[component] = read_needed ? round_center(entry_read[component])
                                           : round_center(start_vectors[component]);
      end else if (read_needed) begin
        predicted[component] = round_center(track_last[component])
                               + round_center(entry_read[component])
                               - round_center(previous_entry[component]);
      end else begin
        predicted[component] = round_center(track_last[component]);
      end
    end
  end

  assign window_a_u = centers[0];
  assign window_a_v = centers[1];
  assign window_b_u = centers[2];
  assign window_b_v = centers[3];

  // Finish: track values

  vectors_t measured;
  vectors_t track;

  always_comb begin
    measured[0] = peak_a_x;
    measured[1] = peak_a_y;
    measured[2] = peak_b_x;
    measured[3] = peak_b_y;
    for (int component = 0; component < 4; component++) begin
      if (component < 2 ? peak_a_invalid : peak_b_invalid) begin
        track[component] = {centers[component], 8'd0};
      end else begin
        track[component] = measured[component];
      end
    end
  end

  // Deformation
  //
  // Products in issue order: a_x*g_xx, b_x*g_yx, a_x*g_xy, b_x*g_yy, a_y*g_xx, b_y*g_yx,
  // a_y*g_xy, b_y*g_yy. Each pair gives one entry of M*G - I. A product is formed from four
  // 14 x 4 bit products, one per nibble of the gain, which are then added two at a time. The short
  // products are written as sums of masked shifts because the Booth recoding that synthesis applies
  // to a multiply is deeper for a 4-bit factor.

  logic [3:0]         issue_count;
  logic               issue_active;
  logic               operand_valid;
  logic [2:0]         operand_count;
  logic signed [13:0] operand_vector;
  logic signed [15:0] operand_gain;

  logic                    partial_valid;
  logic [2:0]              partial_count;
  logic signed [17:0]      partial [4];

  logic               pair_valid;
  logic [2:0]         pair_count;
  logic signed [21:0] pair_high;
  logic signed [21:0] pair_low;

  logic               product_valid;
  logic [2:0]         product_count;
  logic signed [29:0] product;

  logic signed [31:0] accumulator;
  logic               entry_valid;
  logic [1:0]         entry_select;
  logic signed [31:0] entry_sum;

  logic signed [20:0] entry_rounded;
  logic [13:0]        entry_saturated;
  logic               entry_clipped;

  logic [13:0]        selected_vector;
  logic [15:0]        selected_gain;

  always_comb begin
    case (issue_count[2:0])
      3'd0: selected_vector = record_data[29:16];
      3'd1: selected_vector = record_data[57:44];
      3'd2: selected_vector = record_data[29:16];
      3'd3: selected_vector = record_data[57:44];
      3'd4: selected_vector = record_data[43:30];
      3'd5: selected_vector = record_data[71:58];
      3'd6: selected_vector = record_data[43:30];
      default: selected_vector = record_data[71:58];
    endcase

    case (issue_count[1:0])
      2'd0: selected_gain = descriptor.configuration.rinv_xx;
      2'd1: selected_gain = descriptor.configuration.rinv_yx;
      2'd2: selected_gain = descriptor.configuration.rinv_xy;
      default: selected_gain = descriptor.configuration.rinv_yy;
    endcase
  end

  // (e + 1024) >> 11, with the 1024 already in the accumulator, then clipped to 14 bits
  always_comb begin
    entry_rounded = 21'(entry_sum >>> 11);
    if (entry_rounded > 21'sd8191) begin
      entry_saturated = 14'h1fff;
      entry_clipped   = 1'b1;
    end else if (entry_rounded < -21'sd8192) begin
      entry_saturated = 14'h2000;
      entry_clipped   = 1'b1;
    end else begin
      entry_saturated = entry_rounded[13:0];
      entry_clipped   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      pair_valid    <= 1'b0;
      product_valid <= 1'b0;
      entry_valid   <= 1'b0;
    end else begin
      operand_valid <= issue_active;
      partial_valid <= operand_valid;
      pair_valid    <= partial_valid;
      product_valid <= pair_valid;
      entry_valid   <= product_valid && product_count[0];
    end
  end

  always_ff @(posedge clk) begin
    operand_count  <= issue_count[2:0];
    operand_vector <= selected_vector;
    operand_gain   <= selected_gain;

    // bit 15 of the gain has negative weight
    partial_count <= operand_count;
    for (int nibble = 0; nibble < 4; nibble++) begin
      logic signed [3:0][17:0] row;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        row[bit_index] = (18'(operand_vector) <<< bit_index) & {18{operand_gain[4 * nibble + bit_index]}};
      end
      if (nibble == 3) begin
        partial[nibble] <= $signed(row[0]) + $signed(row[1]) + $signed(row[2]) - $signed(row[3]);
      end else begin
        partial[nibble] <= $signed(row[0]) + $signed(row[1]) + $signed(row[2]) + $signed(row[3]);
      end
    end

    pair_count <= partial_count;
    pair_high  <= (22'(partial[3]) <<< 4) + 22'(partial[2]);
    pair_low   <= (22'(partial[1]) <<< 4) + 22'(partial[0]);

    product_count <= pair_count;
    product       <= (30'(pair_high) <<< 8) + 30'(pair_low);

    // rounding constant, and the identity subtracted on the diagonal
    if (!product_count[0]) begin
      if (product_count == 3'd0 || product_count == 3'd6) begin
        accumulator <= 32'(product) - 32'sd16777216 + 32'sd1024;
      end else begin
        accumulator <= 32'(product) + 32'sd1024;
      end
    end
    entry_select <= product_count[2:1];
    entry_sum    <= accumulator + 32'(product);
  end

  // Control
  //
  // record_valid rises 14 cycles after peak_done, six register stages after the last of the eight
  // products is issued.

  logic start_finish;
  logic start_prepare;

  assign start_finish  = state == IDLE && peak_done && outstanding;
  assign start_prepare = state == IDLE && prepare_valid && !outstanding;
  assign issue_active  = state == DEFORM && !issue_count[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= IDLE;
      outstanding         <= 1'b0;
      prepare_done        <= 1'b0;
      record_valid        <= 1'b0;
      memory_chip_enable  <= 1'b0;
      memory_write_enable <= 1'b0;
      previous_length     <= '0;
      current_length      <= '0;
      index               <= '0;
      position            <= '0;
      track_last          <= '0;
      centers             <= '0;
      search_radius_two   <= 1'b1;
    end else begin
      prepare_done        <= 1'b0;
      memory_chip_enable  <= 1'b0;
      memory_write_enable <= 1'b0;

      case (state)
        IDLE: begin
          if (start_finish) begin
            // T of each vector, stored unless the line is full
            track_last <= track;
            if (!index[8]) begin
              memory_chip_enable  <= 1'b1;
              memory_write_enable <= 1'b1;
              current_length      <= index + 1'b1;
            end
            state <= DEFORM;
          end else if (start_prepare) begin
            previous_length    <= next_previous_length;
            index              <= next_index;
            memory_chip_enable <= next_read_needed;
            if (new_line) begin
              current_length <= '0;
              position       <= '0;
            end else begin
              position <= position + 1'b1;
            end
            state <= PREPARE_ACCESS;
          end
        end
        PREPARE_ACCESS: begin
          state <= PREPARE_CENTER;
        end
        PREPARE_CENTER: begin
          centers           <= predicted;
          search_radius_two <= descriptor.configuration.search_radius_two;
          prepare_done      <= 1'b1;
          outstanding       <= 1'b1;
          state             <= IDLE;
        end
        DEFORM: begin
          if (entry_valid && entry_select == 2'd3) begin
            record_valid <= 1'b1;
            state        <= RECORD;
          end
        end
        RECORD: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            outstanding  <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_prepare) begin
      descriptor     <= prepare_descriptor;
      line_start     <= new_line;
      read_needed    <= next_read_needed;
      memory_address <= next_index[7:0];
    end

    if (state == PREPARE_CENTER && read_needed) begin
      previous_entry <= entry_read;
    end

    // record fields known at the peak result
    if (start_finish) begin
      memory_address    <= index[7:0];
      for (int component = 0; component < 4; component++) begin
        memory_write_data[16 * component +: 16] <= 16'($signed(track[component]));
      end

      record_data[7:0]    <= position;
      record_data[8]      <= peak_a_invalid;
      record_data[9]      <= peak_b_invalid;
      record_data[10]     <= 1'b0;
      record_data[11]     <= line_start;
      record_data[12]     <= descriptor.scan_start;
      record_data[13]     <= index[8];
      record_data[14]     <= descriptor.framing_error;
      record_data[15]     <= 1'b0;
      record_data[29:16]  <= peak_a_x;
      record_data[43:30]  <= peak_a_y;
      record_data[57:44]  <= peak_b_x;
      record_data[71:58]  <= peak_b_y;
      issue_count         <= '0;
    end

    if (issue_active) begin
      issue_count <= issue_count + 1'b1;
    end

    // Constant slices: Yosys writes a variable part-select as a shift by a negative offset,
    // which Verilator reads as out of range, so the netlist simulation lost these fields.
    if (entry_valid) begin
      case (entry_select)
        2'd0: record_data[85:72] <= entry_saturated;
        2'd1: record_data[99:86] <= entry_saturated;
        2'd2: record_data[113:100] <= entry_saturated;
        default: record_data[127:114] <= entry_saturated;
      endcase
      if (entry_clipped) begin
        record_data[10] <= 1'b1;
      end
    end
  end

endmodule
