// Reference arithmetic and stimulus generator for the fhtx testbench
package fhtx_ref_pkg;

  localparam int Ports = 8;
  localparam int Layers = 4;
  localparam int Beams = 32;
  localparam int MaxSubbands = 36;
  localparam int SectionTones = 96;
  localparam logic [31:0] FnvBasis = 32'h811C9DC5;
  localparam logic [31:0] FnvPrime = 32'h01000193;

  function automatic int sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int sext(longint unsigned value, int bits);
    longint unsigned field;
    field = value & ((longint'(1) << bits) - 1);
    if (((field >> (bits - 1)) & 1) != 0) return int'(longint'(field) - (longint'(1) << bits));
    return int'(field);
  endfunction

  function automatic int subband_count(int nprb);
    return (nprb + 7) / 8;
  endfunction

  function automatic int section_words(int nprb, int subband);
    if (subband == subband_count(nprb) - 1 && nprb % 8 != 0) return 3 * (nprb % 8);
    return 24;
  endfunction

  // one component of a rebuilt weight
  function automatic int reconstruct(int beam, int diff6, int exponent);
    return sat(longint'(beam) + longint'(sext(longint'(diff6), 6)) * (longint'(1) << exponent), 12);
  endfunction

  function automatic int interp_frac(int k);
    return (256 * k + 48) / 96;
  endfunction

  function automatic int interp(int low, int high, int frac);
    return low + (((high - low) * frac + 128) >>> 8);
  endfunction

  // one antenna sample from four layers: x and w as {Q, I}; clipped when sat16 changes I or Q
  function automatic logic [31:0] precode(logic [3:0][31:0] x, logic [3:0][23:0] w, int shift, output bit clipped);
    longint acc_i;
    longint acc_q;
    longint rounding;
    longint wide_i;
    longint wide_q;
    int y_i;
    int y_q;
    acc_i = 0;
    acc_q = 0;
    for (int l = 0; l < Layers; l++) begin
      longint x_i;
      longint x_q;
      longint w_i;
      longint w_q;
      x_i = longint'(signed'(x[l][15:0]));
      x_q = longint'(signed'(x[l][31:16]));
      w_i = longint'(signed'(w[l][11:0]));
      w_q = longint'(signed'(w[l][23:12]));
      acc_i += x_i * w_i - x_q * w_q;
      acc_q += x_i * w_q + x_q * w_i;
    end
    rounding = shift > 0 ? longint'(1) <<< (shift - 1) : 0;
    wide_i = (acc_i + rounding) >>> shift;
    wide_q = (acc_q + rounding) >>> shift;
    y_i = sat(wide_i, 16);
    y_q = sat(wide_q, 16);
    clipped = longint'(y_i) != wide_i || longint'(y_q) != wide_q;
    return {y_q[15:0], y_i[15:0]};
  endfunction

  function automatic logic [31:0] fnv_step(logic [31:0] hash, logic [31:0] value);
    return (hash ^ value) * FnvPrime;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // the tone generator of the reference model, draw for draw
  function automatic void next_tone(inout logic [31:0] state, input int amplitude_bits,
                                    input int mute_permille, output logic [127:0] data,
                                    output logic mute);
    int drop;
    drop = 16 - amplitude_bits;
    for (int l = 0; l < Layers; l++) begin
      logic signed [15:0] x_i;
      logic signed [15:0] x_q;
      state = xorshift32(state);
      x_i = signed'(state[15:0]) >>> drop;
      x_q = signed'(state[31:16]) >>> drop;
      data[32*l+:32] = {x_q, x_i};
    end
    state = xorshift32(state);
    mute = (state % 1000) < 32'(mute_permille);
  endfunction

endpackage
