// Shared types and derived constants
package csm_pkg;

  // Configuration set written through the register port
  typedef struct packed {
    logic [15:0] dose_floor;
    logic        window_enable;
    logic        search_radius_two;
    logic [15:0] rinv_xx;
    logic [15:0] rinv_xy;
    logic [15:0] rinv_yx;
    logic [15:0] rinv_yy;
    logic [13:0] start_a_x;
    logic [13:0] start_a_y;
    logic [13:0] start_b_x;
    logic [13:0] start_b_y;
  } config_t;

  // Per-frame snapshot, taken when row 0 is issued
  typedef struct packed {
    config_t configuration;
    logic    sol;
    logic    scan_start;
    logic    framing_error;
  } descriptor_t;

  // Sideband carried through the FFT with each transform
  typedef struct packed {
    logic       column_pass;
    logic       half;
    logic [5:0] index;
    logic       last;
  } fft_tag_t;

  localparam int FFT_TAG_WIDTH = $bits(fft_tag_t);

  // Cycles from in_first to out_first
  function automatic int fft_latency(input int lanes);
    return (lanes == 2) ? 44 : 76;
  endfunction

  // Slots between a frame's last row and its first column
  function automatic int gap_slots(input int lanes);
    int slot;
    int span;
    slot = 64 / lanes;
    // Last row output written one cycle after its last sample; the column read reaches the macro three
    // cycles before the FFT input
    span = fft_latency(lanes) + slot + 4;
    return (span + slot - 1) / slot;
  endfunction

endpackage
