// Shared constants and tables of Talkeetna-OFE
package ofe_pkg;

  // fixed-point formats
  localparam int F_FLOW = 5;
  localparam int F_DU   = 8;
  localparam int F_B    = 1;
  localparam int F_M    = 15;
  localparam int F_WD   = 12;
  localparam int F_OMEGA = 7;

  // block and window geometry
  localparam int BLOCK = 32;
  localparam int WINDOW = 64;
  localparam int WINDOW_MARGIN = 16;

  // register identity
  localparam logic [31:0] OFE_ID = 32'h4F46_4501;

  // table of 2**16 / sqrt(mantissa * 2**p), midpoints of 128 bins
  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned bit_value;
    root = 0;
    bit_value = 64'd1 << 62;
    while (bit_value > value) bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic logic [15:0] rsqrt_entry(int parity, int index);
    longint unsigned divisor;
    divisor = longint'(257 + 2 * index) << parity;
    return 16'(isqrt((64'd1 << 40) / divisor));
  endfunction

  function automatic logic [15:0] recip_entry(int index);
    return 16'((64'd1 << 25) / longint'(513 + 2 * index));
  endfunction

  function automatic logic [8:0] smooth_entry(int index);
    return 9'(4096 / (16 + 4 * index));
  endfunction

endpackage
