// Twiddle factors by sample position, Q1.14
module csm_fft_twiddle_rom #(
  parameter int GROUP   = 0,
  localparam int WIDTH  = (GROUP == 0) ? 6 : 4
) (
  input  logic [WIDTH-1:0]   position,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  // After the first stage pair, W64^(n3*(k1+2*k2)) with position = 32*k1 + 16*k2 + n3
  localparam logic signed [15:0] FIRST_RE [64] = '{
     16384,  16384,  16384,  16384,  16384,  16384,  16384,  16384,
     16384,  16384,  16384,  16384,  16384,  16384,  16384,  16384,
     16384,  16069,  15137,  13623,  11585,   9102,   6270,   3196,
         0,  -3196,  -6270,  -9102, -11585, -13623, -15137, -16069,
     16384,  16305,  16069,  15679,  15137,  14449,  13623,  12665,
     11585,  10394,   9102,   7723,   6270,   4756,   3196,   1606,
     16384,  15679,  13623,  10394,   6270,   1606,  -3196,  -7723,
    -11585, -14449, -16069, -16305, -15137, -12665,  -9102,  -4756
  };

  localparam logic signed [15:0] FIRST_IM [64] = '{
         0,      0,      0,      0,      0,      0,      0,      0,
         0,      0,      0,      0,      0,      0,      0,      0,
         0,  -3196,  -6270,  -9102, -11585, -13623, -15137, -16069,
    -16384, -16069, -15137, -13623, -11585,  -9102,  -6270,  -3196,
         0,  -1606,  -3196,  -4756,  -6270,  -7723,  -9102, -10394,
    -11585, -12665, -13623, -14449, -15137, -15679, -16069, -16305,
         0,  -4756,  -9102, -12665, -15137, -16305, -16069, -14449,
    -11585,  -7723,  -3196,   1606,   6270,  10394,  13623,  15679
  };

  // After the second pair, W64^(4*n3*(k1+2*k2)) with position mod 16 = 8*k1 + 4*k2 + n3
  localparam logic signed [15:0] SECOND_RE [16] = '{
     16384,  16384,  16384,  16384,  16384,  11585,      0, -11585,
     16384,  15137,  11585,   6270,  16384,   6270, -11585, -15137
  };

  localparam logic signed [15:0] SECOND_IM [16] = '{
         0,      0,      0,      0,      0, -11585, -16384, -11585,
         0,  -6270, -11585, -15137,      0, -15137, -11585,   6270
  };

  if (GROUP == 0) begin : g_first
    assign twiddle_re = FIRST_RE[position];
    assign twiddle_im = FIRST_IM[position];
  end else begin : g_second
    assign twiddle_re = SECOND_RE[position];
    assign twiddle_im = SECOND_IM[position];
  end

endmodule
