// Transpose buffer: two halves of four banks, one frame per half, and the FFT input register.
// A row pass result is gathered into whole words of four columns {c, c+16, c+32, c+48} and written to bank
// r[1:0] of its half. A column pass reads FFT_LANES rows per cycle in three stages: the macro, a channel
// register per bank pair that picks the half and the sample, and the FFT input register that picks the bank.
// The same register takes the front end's samples in a row slot and zeros in an idle slot.
module csm_transpose
  import csm_pkg::*;
#(
  parameter int FFT_LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Row pass results from the FFT
  input  logic                       fft_out_valid,
  input  logic [FFT_LANES-1:0][15:0] fft_out_re,
  input  logic [FFT_LANES-1:0][15:0] fft_out_im,
  input  logic [5:0]                 fft_out_index,
  input  fft_tag_t                   fft_out_tag,

  // Column reads from the sequencer
  input  logic                       read_valid,
  input  logic                       read_half,
  input  logic [5:0]                 read_row,
  input  logic [5:0]                 read_column,

  // FFT input register
  input  logic                       source_row,
  input  logic                       source_column,
  input  logic [FFT_LANES-1:0][15:0] row_sample,
  output logic [FFT_LANES-1:0][15:0] fft_in_re,
  output logic [FFT_LANES-1:0][15:0] fft_in_im
);

  // Write assembly
  logic             row_output;
  logic             word_complete;
  logic [3:0][31:0] assembly;
  logic [3:0][31:0] word;
  logic [3:0][31:0] complete_word;
  logic [7:0]       write_address;

  assign row_output    = fft_out_valid && !fft_out_tag.column_pass;
  assign write_address = {fft_out_tag.index[5:2], fft_out_index[3:0]};

  // The outputs that complete a word go straight into the write data, so the assembly never holds them.
  // Written out here because behind a clock gate synthesis no longer sees which samples the load uses.
  if (FFT_LANES == 2) begin : gen_complete_two
    assign word_complete = row_output && fft_out_index[4];
    assign complete_word = {fft_out_im[1], fft_out_re[1], assembly[2], fft_out_im[0], fft_out_re[0], assembly[0]};
  end else begin : gen_complete_one
    assign word_complete = row_output && fft_out_index[5:4] == 2'd3;
    assign complete_word = {fft_out_im[0], fft_out_re[0], assembly[2:0]};
  end

  always_comb begin
    word = assembly;
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      word[fft_out_index[5:4] + 2'(2 * lane)] = {fft_out_im[lane], fft_out_re[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (row_output) begin
      assembly <= word;
    end
  end

  // Macro control registers
  logic [3:0]              read_banks;
  logic [7:0]              read_address;
  logic [1:0][3:0]         write_hit;
  logic [1:0][3:0]         read_hit;
  logic [1:0][3:0]         macro_enable;
  logic [1:0][3:0]         macro_write;
  logic [1:0][3:0][7:0]    macro_address;
  logic [1:0][3:0][127:0]  macro_read_data;
  logic [127:0]            macro_write_data;

  assign read_address = {read_row[5:2], read_column[3:0]};

  if (FFT_LANES == 2) begin : gen_banks_two
    assign read_banks = read_row[1] ? 4'b1100 : 4'b0011;
  end else begin : gen_banks_one
    assign read_banks = 4'b0001 << read_row[1:0];
  end

  // The write data loads once per four row outputs, so it gets a clock gate in place of a load mux
  logic write_data_clk;

  csm_clock_gate write_data_gate (
    .clk        (clk),
    .enable     (word_complete),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    macro_write_data <= complete_word;
  end

  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      assign write_hit[half][bank] = word_complete && fft_out_tag.half == 1'(half)
                                     && fft_out_tag.index[1:0] == 2'(bank);
      assign read_hit[half][bank]  = read_valid && read_half == 1'(half) && read_banks[bank];

      always_ff @(posedge clk) begin
        if (reset) begin
          macro_enable[half][bank] <= 1'b0;
          macro_write[half][bank]  <= 1'b0;
        end else begin
          macro_enable[half][bank] <= write_hit[half][bank] || read_hit[half][bank];
          macro_write[half][bank]  <= write_hit[half][bank];
        end
      end

      always_ff @(posedge clk) begin
        if (write_hit[half][bank]) begin
          macro_address[half][bank] <= write_address;
        end else if (read_hit[half][bank]) begin
          macro_address[half][bank] <= read_address;
        end
      end

      csm_sram_256x128 memory (
        .clk         (clk),
        .chip_enable (macro_enable[half][bank]),
        .write_enable(macro_write[half][bank]),
        .address     (macro_address[half][bank]),
        .write_data  (macro_write_data),
        .read_data   (macro_read_data[half][bank])
      );
    end
  end

  // Read selection, carried beside the macro and channel stages
  logic       macro_valid;
  logic       macro_half;
  logic [1:0] macro_sample;
  logic [1:0] macro_rows;
  logic       channel_valid;
  logic       channel_half;
  logic [1:0] channel_sample;
  logic [1:0] channel_rows;
  logic [1:0] input_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid   <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      macro_valid   <= read_valid;
      channel_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_half     <= read_half;
    macro_sample   <= read_column[5:4];
    macro_rows     <= read_row[1:0];
    channel_half   <= macro_half;
    channel_sample <= macro_sample;
    channel_rows   <= macro_rows;
    input_rows     <= channel_rows;
  end

  // Channel registers, one per bank pair
  //
  // A channel loads only in the column pass cycles that read its bank, so each gets its own clock gate.
  logic [3:0][31:0] channel;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_channel
    logic         channel_load;
    logic         channel_clk;
    logic [127:0] pair_word;
    logic [31:0]  stored;

    if (FFT_LANES == 2) begin : gen_load_two
      assign channel_load = channel_valid && channel_rows[1] == 1'(bank >> 1);
    end else begin : gen_load_one
      assign channel_load = channel_valid && channel_rows == 2'(bank);
    end

    assign pair_word = channel_half ? macro_read_data[1][bank] : macro_read_data[0][bank];

    csm_clock_gate gate (
      .clk        (clk),
      .enable     (channel_load),
      .test_enable(scan_en),
      .gated_clk  (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      stored <= pair_word[32 * channel_sample +: 32];
    end

    assign channel[bank] = stored;
  end

  // FFT input register
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FFT_LANES; lane++) begin
      logic [1:0] bank;
      bank = (FFT_LANES == 2) ? {input_rows[1], 1'(lane)} : input_rows;
      if (source_row) begin
        fft_in_re[lane] <= row_sample[lane];
        fft_in_im[lane] <= 16'd0;
      end else if (source_column) begin
        fft_in_re[lane] <= channel[bank][15:0];
        fft_in_im[lane] <= channel[bank][31:16];
      end else begin
        fft_in_re[lane] <= 16'd0;
        fft_in_im[lane] <= 16'd0;
      end
    end
  end

  single_port : assert property (@(posedge clk) disable iff (reset) (write_hit & read_hit) == '0);

endmodule
