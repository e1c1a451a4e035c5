// Sequencer: fills the FFT input with slots of 64 / FFT_LANES cycles, each a row, a column or idle.
// The content of the next slot is planned three cycles before it starts, so the frame input can count the
// row's first read when it sets frame_ready. A column pass starts once its frame's last row is GAP slots old,
// its windows are prepared and a record credit is free, and runs its 64 columns back to back; until then
// complete rows of the next frame fill the gap. Each half of the transpose buffer holds one frame.
module csm_sequencer
  import csm_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Register bank
  input  config_t     active_config,
  input  logic        scan_start_pending,
  output logic        scan_start_consume,
  output logic        busy,

  // Frame input
  output logic        row_lookahead,
  output logic        row_slot_start,
  input  logic        row_issue,
  input  logic [5:0]  row_index,
  input  logic        frame_start_of_line,
  input  logic        frame_end,
  input  logic        frame_end_error,
  input  logic        input_busy,

  // Front end
  output logic [15:0] dose_floor,
  output logic        window_enable,

  // Transpose reads and FFT input select
  output logic        read_valid,
  output logic        read_half,
  output logic [5:0]  read_row,
  output logic [5:0]  read_column,
  output logic        source_row,
  output logic        source_column,

  // FFT input control
  output logic        fft_in_valid,
  output logic        fft_in_first,
  output fft_tag_t    fft_in_tag,

  // Tracker and result path
  output logic        prepare_valid,
  output descriptor_t prepare_descriptor,
  input  logic        prepare_done,
  input  logic        record_sent
);

  localparam int SLOT = 64 / FFT_LANES;
  localparam int GAP = gap_slots(FFT_LANES);

  // Cycles from a slot start to the FFT input register: the issue register and four front end stages on
  // the row path; the column path adds its three read stages after the read request.
  localparam int ROW_DEPTH = 5;
  localparam int READ_DEPTH = 3;
  localparam int POSITION_WIDTH = $clog2(SLOT);

  typedef logic [POSITION_WIDTH-1:0] position_t;

  localparam position_t PLAN_POSITION = position_t'(SLOT - 3);
  localparam position_t START_POSITION = position_t'(SLOT - 1);
  localparam position_t READ_POSITION = position_t'(ROW_DEPTH - READ_DEPTH - 1);
  localparam position_t SOURCE_POSITION = position_t'(ROW_DEPTH - 1);
  localparam position_t CONTROL_POSITION = position_t'(ROW_DEPTH);

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_ROW,
    SLOT_COLUMN
  } slot_kind_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_ROWS,
    HALF_READY,
    HALF_COLUMNS
  } half_state_t;

  // Slot counter
  position_t               position;
  logic                    slot_start;

  assign slot_start = position == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Frame state
  half_state_t      half_state [2];
  descriptor_t      descriptor [2];
  logic [1:0]       prepared;
  logic [3:0]       age [2];
  logic             row_half;
  logic             column_half;
  logic             prepare_half;
  logic             column_active;
  logic [5:0]       column_count;
  logic [1:0]       outstanding;

  // Plan for the next slot
  slot_kind_t plan;
  slot_kind_t plan_next;
  logic       column_ready;
  logic       row_allowed;

  assign column_ready = !column_active && half_state[column_half] == HALF_READY && age[column_half] >= 4'(GAP - 1)
                        && prepared[column_half] && outstanding < 2'd2;
  assign row_allowed  = half_state[row_half] == HALF_FREE || half_state[row_half] == HALF_ROWS;

  always_comb begin
    if (column_active || column_ready) begin
      plan_next = SLOT_COLUMN;
    end else if (row_allowed) begin
      plan_next = SLOT_ROW;
    end else begin
      plan_next = SLOT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plan           <= SLOT_IDLE;
      row_lookahead  <= 1'b0;
      row_slot_start <= 1'b0;
    end else begin
      if (position == PLAN_POSITION) begin
        plan <= plan_next;
      end
      row_lookahead  <= position == PLAN_POSITION && plan_next == SLOT_ROW;
      row_slot_start <= position == START_POSITION && plan == SLOT_ROW;
    end
  end

  // Slot decision
  // The slot's kind alone says whether it is a column pass: the tag's column_pass bit is made from it where the
  // tag is formed, so that no second register holds the same state
  slot_kind_t slot_kind;
  logic       slot_half;
  logic [5:0] slot_index;
  logic       slot_last;
  logic       column_start;
  logic       frame_start;

  assign column_start = slot_start && plan == SLOT_COLUMN && !column_active;
  assign frame_start  = slot_start && plan != SLOT_COLUMN && row_issue && row_index == 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_kind          <= SLOT_IDLE;
      slot_half          <= 1'b0;
      slot_index         <= '0;
      slot_last          <= 1'b0;
      half_state         <= '{HALF_FREE, HALF_FREE};
      age                <= '{4'd0, 4'd0};
      row_half           <= 1'b0;
      column_half        <= 1'b0;
      column_active      <= 1'b0;
      column_count       <= '0;
      scan_start_consume <= 1'b0;
    end else begin
      scan_start_consume <= 1'b0;

      if (slot_start) begin
        slot_kind  <= SLOT_IDLE;
        slot_half  <= 1'b0;
        slot_index <= '0;
        slot_last  <= 1'b0;

        for (int half = 0; half < 2; half++) begin
          if (half_state[half] == HALF_READY && age[half] != 4'(GAP)) begin
            age[half] <= age[half] + 4'd1;
          end
        end

        if (plan == SLOT_COLUMN) begin
          slot_kind            <= SLOT_COLUMN;
          slot_half            <= column_half;
          slot_index           <= column_count;
          slot_last            <= column_count == 6'd63;
          column_count         <= column_count + 6'd1;
          if (!column_active) begin
            column_active           <= 1'b1;
            half_state[column_half] <= HALF_COLUMNS;
          end
          if (column_count == 6'd63) begin
            column_active           <= 1'b0;
            half_state[column_half] <= HALF_FREE;
            column_half             <= !column_half;
          end
        end else if (row_issue) begin
          slot_kind      <= SLOT_ROW;
          slot_half      <= row_half;
          slot_index     <= row_index;
          slot_last      <= row_index == 6'd63;
          if (row_index == 6'd0) begin
            half_state[row_half] <= HALF_ROWS;
            scan_start_consume   <= 1'b1;
          end
          if (row_index == 6'd63) begin
            half_state[row_half] <= HALF_READY;
            age[row_half]        <= 4'd0;
            row_half             <= !row_half;
          end
        end
      end
    end
  end

  // Frame descriptors
  //
  // The descriptors and the front end settings load only when a frame's row 0 starts and when its last
  // beat arrives, so they share one clock gate in place of their load muxes. The gate also opens during
  // reset, so that they still take their reset values.
  logic frame_clk;

  csm_clock_gate frame_gate (
    .clk        (clk),
    .enable     (reset || frame_start || frame_end),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      descriptor    <= '{'0, '0};
      dose_floor    <= 16'd1;
      window_enable <= 1'b0;
    end else begin
      if (frame_start) begin
        descriptor[row_half].configuration <= active_config;
        descriptor[row_half].sol           <= frame_start_of_line;
        descriptor[row_half].scan_start    <= scan_start_pending;
        descriptor[row_half].framing_error <= 1'b0;
        dose_floor                         <= active_config.dose_floor;
        window_enable                      <= active_config.window_enable;
      end

      // The last beat always enters while its frame is still in its row pass
      if (frame_end) begin
        descriptor[row_half].framing_error <= frame_end_error;
      end
    end
  end

  // Windows from the tracker, asked for once the frame's rows are all issued and the previous frame's
  // column pass has begun
  logic prepare_ask;

  assign prepare_ask = !prepare_valid && half_state[prepare_half] == HALF_READY && !prepared[prepare_half]
                       && (prepare_half == column_half || half_state[column_half] == HALF_COLUMNS);

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      prepare_half  <= 1'b0;
      prepared      <= 2'b00;
    end else begin
      if (column_start) begin
        prepared[column_half] <= 1'b0;
      end
      if (prepare_valid && prepare_done) begin
        prepare_valid          <= 1'b0;
        prepared[prepare_half] <= 1'b1;
        prepare_half           <= !prepare_half;
      end else if (prepare_ask) begin
        prepare_valid <= 1'b1;
      end
    end
  end

  // The descriptor copy loads once per frame, when the tracker is asked
  logic prepare_clk;

  csm_clock_gate prepare_gate (
    .clk        (clk),
    .enable     (reset || prepare_ask),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    if (reset) begin
      prepare_descriptor <= '0;
    end else begin
      prepare_descriptor <= descriptor[prepare_half];
    end
  end

  // Record credits
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(column_start) - 2'(record_sent);
    end
  end

  // Column reads, three stages ahead of the FFT input register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      read_half   <= 1'b0;
      read_row    <= '0;
      read_column <= '0;
    end else if (position == READ_POSITION) begin
      read_valid  <= slot_kind == SLOT_COLUMN;
      read_half   <= slot_half;
      read_row    <= '0;
      read_column <= slot_index;
    end else if (read_valid) begin
      read_row <= read_row + 6'(FFT_LANES);
      if (read_row == 6'(64 - FFT_LANES)) begin
        read_valid <= 1'b0;
      end
    end
  end

  // FFT input select and control
  always_ff @(posedge clk) begin
    if (reset) begin
      source_row    <= 1'b0;
      source_column <= 1'b0;
      fft_in_valid  <= 1'b0;
      fft_in_first  <= 1'b0;
      fft_in_tag    <= '0;
    end else begin
      if (position == SOURCE_POSITION) begin
        source_row    <= slot_kind == SLOT_ROW;
        source_column <= slot_kind == SLOT_COLUMN;
      end
      if (position == CONTROL_POSITION) begin
        fft_in_valid <= slot_kind != SLOT_IDLE;
        fft_in_first <= slot_kind != SLOT_IDLE;
        fft_in_tag   <= '{column_pass: slot_kind == SLOT_COLUMN, half: slot_half, index: slot_index, last: slot_last};
      end else begin
        fft_in_first <= 1'b0;
      end
    end
  end

  // Busy while a frame is in the block or its record is not yet sent
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= input_busy || half_state[0] != HALF_FREE || half_state[1] != HALF_FREE || outstanding != 2'd0;
    end
  end

  // The select leads the FFT input control by one cycle, so it may differ from the transform in progress only
  // in the last cycle before a slot boundary
  source_at_boundary : assert property (@(posedge clk) disable iff (reset)
    position == CONTROL_POSITION
    || (source_row == (fft_in_valid && !fft_in_tag.column_pass)
        && source_column == (fft_in_valid && fft_in_tag.column_pass)));
  row_order : assert property (@(posedge clk) disable iff (reset)
    !(row_issue && half_state[row_half] == HALF_FREE && row_index != 6'd0));

endmodule
