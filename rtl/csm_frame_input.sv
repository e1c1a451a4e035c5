// Frame input: port registers at the pins, the framing check and a row buffer of 32 beats.
// A row leaves the buffer only at a row slot of the sequencer and only once all its beats are in, and each
// entry can be written again in the cycle its beat is read. frame_ready is set one cycle ahead and counts
// the reads of the next two cycles, including the first read of a row the sequencer has planned, so that a
// stream offered at full rate keeps the buffer in step with the slots and never stalls at two lanes.
module csm_frame_input #(
  parameter int FFT_LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_block,
  input  logic                       scan_en,

  // Frame port
  input  logic [31:0]                frame_data,
  input  logic                       frame_valid,
  input  logic                       frame_sof,
  input  logic                       frame_sol,
  output logic                       frame_ready,

  // Framing
  output logic                       framing_error_event,
  output logic                       frame_end,
  output logic                       frame_end_error,
  output logic                       frame_start_of_line,
  output logic                       input_busy,

  // Row issue
  input  logic                       row_lookahead,
  input  logic                       row_slot_start,
  output logic                       row_issue,
  output logic [5:0]                 row_index,

  // Pixels to the front end
  output logic                       issue_valid,
  output logic [5:0]                 issue_x,
  output logic [5:0]                 issue_y,
  output logic [FFT_LANES-1:0][15:0] issue_pixel
);

  localparam int DEPTH = 32;

  // Port registers
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_sof;
  logic        port_sol;
  logic        port_ready;
  logic        accepted;

  always_ff @(posedge clk) begin
    port_data  <= frame_data;
    port_valid <= frame_valid;
    port_sof   <= frame_sof;
    port_sol   <= frame_sol;
  end

  // frame_ready as it stood at the edge that captured the port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= frame_ready;
    end
  end

  assign accepted = port_valid && port_ready;

  // Framing check
  logic [10:0] beat_count;
  logic        frame_error;
  logic        first_beat;
  logic        beat_error;
  logic        error_so_far;

  assign first_beat   = beat_count == 11'd0;
  assign beat_error   = first_beat ? !port_sof : port_sof;
  assign error_so_far = (!first_beat && frame_error) || beat_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count          <= '0;
      frame_error         <= 1'b0;
      framing_error_event <= 1'b0;
      frame_end           <= 1'b0;
      frame_end_error     <= 1'b0;
      frame_start_of_line <= 1'b0;
    end else begin
      framing_error_event <= accepted && beat_error;
      frame_end           <= accepted && beat_count == 11'd2047;
      if (accepted) begin
        beat_count      <= beat_count + 11'd1;
        frame_error     <= error_so_far;
        frame_end_error <= error_so_far;
        if (first_beat) begin
          frame_start_of_line <= port_sol;
        end
      end
    end
  end

  // Buffer entries, each on its own gated clock
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [5:0]        occupancy;
  logic [5:0]        occupancy_next;
  logic              row_full;
  logic [31:0]       entry [DEPTH];
  logic [DEPTH-1:0]  entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    csm_clock_gate gate (
      .clk        (clk),
      .enable     (accepted && write_pointer == 5'(index)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= port_data;
    end

    assign entry[index] = stored;
  end

  // Read schedule
  logic       reading;
  logic [4:0] read_beat;
  logic       second_half;
  logic       read_now;
  logic       next_read;
  logic       later_read;

  assign row_issue = row_slot_start && row_full && !reading;
  assign read_now  = row_issue || (reading && (FFT_LANES == 2 || !second_half));

  if (FFT_LANES == 2) begin : gen_schedule_two
    assign next_read  = read_now && read_beat != 5'd31;
    assign later_read = read_now && read_beat < 5'd30;
  end else begin : gen_schedule_one
    assign next_read  = reading && second_half;
    assign later_read = read_now && read_beat != 5'd31;
  end

  assign occupancy_next = occupancy + 6'(accepted) - 6'(read_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      row_full      <= 1'b0;
      reading       <= 1'b0;
      read_beat     <= '0;
      second_half   <= 1'b0;
      row_index     <= '0;
    end else begin
      occupancy   <= occupancy_next;
      row_full    <= occupancy_next == 6'(DEPTH);
      second_half <= read_now;
      if (accepted) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (row_issue) begin
        reading <= 1'b1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 5'd1;
        read_beat    <= read_beat + 5'd1;
        if (read_beat == 5'd31) begin
          reading   <= 1'b0;
          row_index <= row_index + 6'd1;
        end
      end
    end
  end

  // Ready, two cycles ahead
  // A planned row counts as read in its first cycle if it would be complete with a beat accepted now. If
  // that beat does not come, the row waits, but the beat that is missing is also not written, so the count
  // of occupied entries stays within the buffer either way.
  logic       lookahead_delayed;
  logic       start_next;
  logic       start_later;
  logic       read_soon;
  logic       read_later;
  logic [6:0] demand;
  logic [6:0] supply;

  assign start_next  = lookahead_delayed && occupancy_next == 6'(DEPTH);
  assign start_later = row_lookahead
                       && 7'(occupancy) + 7'(accepted) + 7'(frame_ready) - 7'(read_now) - 7'(next_read) == 7'(DEPTH);

  if (FFT_LANES == 2) begin : gen_lookahead_two
    assign read_soon  = next_read || start_next;
    assign read_later = later_read || start_next || start_later;
  end else begin : gen_lookahead_one
    assign read_soon  = next_read || start_next;
    assign read_later = later_read || start_later;
  end

  assign demand = 7'(occupancy) + 7'(accepted) + 7'(frame_ready) + 7'd1;
  assign supply = 7'(DEPTH) + 7'(read_now) + 7'(read_soon) + 7'(read_later);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_delayed <= 1'b0;
      frame_ready       <= 1'b0;
    end else begin
      lookahead_delayed <= row_lookahead;
      frame_ready       <= !port_block && demand <= supply;
    end
  end

  // Issue register
  logic [31:0] read_data;

  assign read_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_now || (FFT_LANES == 1 && second_half);
    end
  end

  if (FFT_LANES == 2) begin : gen_issue_two
    always_ff @(posedge clk) begin
      if (read_now) begin
        issue_pixel <= read_data;
        issue_x     <= {read_beat, 1'b0};
        issue_y     <= row_index;
      end
    end
  end else begin : gen_issue_one
    logic [15:0] upper_pixel;

    // The upper pixel of each beat follows one cycle later
    always_ff @(posedge clk) begin
      if (read_now) begin
        issue_pixel[0] <= read_data[15:0];
        upper_pixel    <= read_data[31:16];
        issue_x        <= {read_beat, 1'b0};
        issue_y        <= row_index;
      end else if (second_half) begin
        issue_pixel[0] <= upper_pixel;
        issue_x[0]     <= 1'b1;
      end
    end
  end

  // Busy while any beat of a frame is in the block
  always_ff @(posedge clk) begin
    if (reset) begin
      input_busy <= 1'b0;
    end else begin
      input_busy <= beat_count != 11'd0 || occupancy != 6'd0 || accepted || reading || issue_valid;
    end
  end

  overflow : assert property (@(posedge clk) disable iff (reset) !(accepted && occupancy == 6'(DEPTH) && !read_now));

endmodule
