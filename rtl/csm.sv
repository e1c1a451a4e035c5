// Karlskrona-CSM cepstral strain mapping engine
//
// Frames enter through the row buffer, pass the front end and run through one FFT twice, rows into the
// transpose buffer and then columns into the peak unit. The tracker turns each frame's peaks into a record
// and the next windows. The register port runs on its own clock, and the raw-frame bus only passes through.
module csm
  import csm_pkg::*;
#(
  // One sample per cycle, chosen by cell count at the trial synthesis
  parameter int FFT_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Frame input
  input  logic [31:0]  frame_data,
  input  logic         frame_valid,
  input  logic         frame_sof,
  input  logic         frame_sol,
  output logic         frame_ready,

  // Results
  output logic [127:0] result_data,
  output logic         result_valid,
  input  logic         result_ready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Raw-frame pass-through
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic         pt_in_sof,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  output logic         pt_out_sof,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // The flow stitches the chains, so the RTL only carries the scan ports
  assign scan_out = '0;

  // Resets, each pin synchronized in both domains
  logic core_warning;
  logic core_reset;
  logic register_warning;
  logic register_reset;
  logic core_warning_register_side;
  logic core_reset_register_side;
  logic register_warning_core_side;
  logic register_reset_core_side;

  csm_reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .warning(core_warning),
    .reset(core_reset)
  );

  csm_reset_synchronizer u_register_reset (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .warning(register_warning),
    .reset(register_reset)
  );

  csm_reset_synchronizer u_core_reset_register_side (
    .clk(reg_clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .warning(core_warning_register_side),
    .reset(core_reset_register_side)
  );

  csm_reset_synchronizer u_register_reset_core_side (
    .clk(clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .warning(register_warning_core_side),
    .reset(register_reset_core_side)
  );

  // Register port and bank
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  config_t     active_config;
  logic        scan_start_pending;
  logic        scan_start_consume;
  logic        window_write_request;
  logic [7:0]  window_write_address;
  logic [63:0] window_write_data;
  logic        window_write_done;
  logic        framing_error_event;
  logic        busy;
  logic        record_sent;

  csm_register_port u_register_port (
    .reg_clk(reg_clk),
    .warning(register_warning),
    .reset(register_reset),
    .core_warning(core_warning_register_side),
    .core_reset(core_reset_register_side),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  csm_register_bank #(
    .FFT_LANES(FFT_LANES)
  ) u_register_bank (
    .clk(clk),
    .reset(core_reset),
    .port_warning(register_warning_core_side),
    .port_reset(register_reset_core_side),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .active_config(active_config),
    .scan_start_pending(scan_start_pending),
    .scan_start_consume(scan_start_consume),
    .window_write_request(window_write_request),
    .window_write_address(window_write_address),
    .window_write_data(window_write_data),
    .window_write_done(window_write_done),
    .framing_error_event(framing_error_event),
    .busy(busy),
    .record_sent(record_sent)
  );

  // Frame input and row buffer
  logic                       frame_end;
  logic                       frame_end_error;
  logic                       frame_start_of_line;
  logic                       input_busy;
  logic                       row_lookahead;
  logic                       row_slot_start;
  logic                       row_issue;
  logic [5:0]                 row_index;
  logic                       issue_valid;
  logic [5:0]                 issue_x;
  logic [5:0]                 issue_y;
  logic [FFT_LANES-1:0][15:0] issue_pixel;

  csm_frame_input #(
    .FFT_LANES(FFT_LANES)
  ) u_frame_input (
    .clk(clk),
    .reset(core_reset),
    .port_block(core_warning),
    .scan_en(scan_en),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_sof(frame_sof),
    .frame_sol(frame_sol),
    .frame_ready(frame_ready),
    .framing_error_event(framing_error_event),
    .frame_end(frame_end),
    .frame_end_error(frame_end_error),
    .frame_start_of_line(frame_start_of_line),
    .input_busy(input_busy),
    .row_lookahead(row_lookahead),
    .row_slot_start(row_slot_start),
    .row_issue(row_issue),
    .row_index(row_index),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_pixel(issue_pixel)
  );

  // Front end
  logic [15:0]                dose_floor;
  logic                       window_enable;
  logic [FFT_LANES-1:0][15:0] sample;

  csm_front_end #(
    .FFT_LANES(FFT_LANES)
  ) u_front_end (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_pixel(issue_pixel),
    .dose_floor(dose_floor),
    .window_enable(window_enable),
    .window_write_request(window_write_request),
    .window_write_address(window_write_address),
    .window_write_data(window_write_data),
    .window_write_done(window_write_done),
    .sample_valid(),
    .sample(sample)
  );

  // Sequencer
  logic        read_valid;
  logic        read_half;
  logic [5:0]  read_row;
  logic [5:0]  read_column;
  logic        source_row;
  logic        source_column;
  logic        fft_in_valid;
  logic        fft_in_first;
  fft_tag_t    fft_in_tag;
  logic        prepare_valid;
  descriptor_t prepare_descriptor;
  logic        prepare_done;

  csm_sequencer #(
    .FFT_LANES(FFT_LANES)
  ) u_sequencer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .active_config(active_config),
    .scan_start_pending(scan_start_pending),
    .scan_start_consume(scan_start_consume),
    .busy(busy),
    .row_lookahead(row_lookahead),
    .row_slot_start(row_slot_start),
    .row_issue(row_issue),
    .row_index(row_index),
    .frame_start_of_line(frame_start_of_line),
    .frame_end(frame_end),
    .frame_end_error(frame_end_error),
    .input_busy(input_busy),
    .dose_floor(dose_floor),
    .window_enable(window_enable),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_row(read_row),
    .read_column(read_column),
    .source_row(source_row),
    .source_column(source_column),
    .fft_in_valid(fft_in_valid),
    .fft_in_first(fft_in_first),
    .fft_in_tag(fft_in_tag),
    .prepare_valid(prepare_valid),
    .prepare_descriptor(prepare_descriptor),
    .prepare_done(prepare_done),
    .record_sent(record_sent)
  );

  // Transpose buffer and FFT input register
  logic [FFT_LANES-1:0][15:0] fft_in_re;
  logic [FFT_LANES-1:0][15:0] fft_in_im;
  logic                       fft_out_valid;
  logic                       fft_out_first;
  logic [FFT_LANES-1:0][15:0] fft_out_re;
  logic [FFT_LANES-1:0][15:0] fft_out_im;
  logic [5:0]                 fft_out_index;
  fft_tag_t                   fft_out_tag;

  csm_transpose #(
    .FFT_LANES(FFT_LANES)
  ) u_transpose (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .fft_out_valid(fft_out_valid),
    .fft_out_re(fft_out_re),
    .fft_out_im(fft_out_im),
    .fft_out_index(fft_out_index),
    .fft_out_tag(fft_out_tag),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_row(read_row),
    .read_column(read_column),
    .source_row(source_row),
    .source_column(source_column),
    .row_sample(sample),
    .fft_in_re(fft_in_re),
    .fft_in_im(fft_in_im)
  );

  // FFT
  csm_fft #(
    .FFT_LANES(FFT_LANES)
  ) u_fft (
    .clk(clk),
    .reset(core_reset),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .in_tag(fft_in_tag),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_index(fft_out_index),
    .out_tag(fft_out_tag)
  );

  // Peak unit
  logic [5:0]  window_a_u;
  logic [5:0]  window_a_v;
  logic [5:0]  window_b_u;
  logic [5:0]  window_b_v;
  logic        search_radius_two;
  logic        peak_done;
  logic [13:0] peak_a_x;
  logic [13:0] peak_a_y;
  logic [13:0] peak_b_x;
  logic [13:0] peak_b_y;
  logic        peak_a_invalid;
  logic        peak_b_invalid;

  csm_peak #(
    .FFT_LANES(FFT_LANES)
  ) u_peak (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_index(fft_out_index),
    .out_tag(fft_out_tag),
    .window_a_u(window_a_u),
    .window_a_v(window_a_v),
    .window_b_u(window_b_u),
    .window_b_v(window_b_v),
    .search_radius_two(search_radius_two),
    .peak_done(peak_done),
    .peak_a_x(peak_a_x),
    .peak_a_y(peak_a_y),
    .peak_b_x(peak_b_x),
    .peak_b_y(peak_b_y),
    .peak_a_invalid(peak_a_invalid),
    .peak_b_invalid(peak_b_invalid)
  );

  // Tracker
  logic         record_valid;
  logic [127:0] record_data;
  logic         record_ready;

  csm_tracker u_tracker (
    .clk(clk),
    .reset(core_reset),
    .prepare_valid(prepare_valid),
    .prepare_descriptor(prepare_descriptor),
    .prepare_done(prepare_done),
    .window_a_u(window_a_u),
    .window_a_v(window_a_v),
    .window_b_u(window_b_u),
    .window_b_v(window_b_v),
    .search_radius_two(search_radius_two),
    .peak_done(peak_done),
    .peak_a_x(peak_a_x),
    .peak_a_y(peak_a_y),
    .peak_b_x(peak_b_x),
    .peak_b_y(peak_b_y),
    .peak_a_invalid(peak_a_invalid),
    .peak_b_invalid(peak_b_invalid),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready)
  );

  // Result output
  csm_result_output u_result_output (
    .clk(clk),
    .reset(core_reset),
    .port_block(core_warning),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .record_sent(record_sent)
  );

  // Raw-frame pass-through
  csm_pass_through u_pass_through (
    .clk(clk),
    .in_data(pt_in_data),
    .in_valid(pt_in_valid),
    .in_sof(pt_in_sof),
    .out_data(pt_out_data),
    .out_valid(pt_out_valid),
    .out_sof(pt_out_sof)
  );

endmodule
