// Testbench reference functions

package mee_tb_model;

  localparam bit [31:0] ID_VALUE = 32'h4D45_4501;

  // Register offsets
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_STATUS       = 12'h004;
  localparam bit [11:0] REG_HOLD         = 12'h008;
  localparam bit [11:0] REG_UNIT         = 12'h010;
  localparam bit [11:0] REG_TAG_BASE     = 12'h014;
  localparam bit [11:0] REG_FLUSH        = 12'h018;
  localparam bit [11:0] REG_KEY_DATA0    = 12'h020;
  localparam bit [11:0] REG_KEY_LOAD     = 12'h030;
  localparam bit [11:0] REG_POLICY_INDEX = 12'h040;
  localparam bit [11:0] REG_POLICY_DATA  = 12'h044;

  // STATUS bits
  localparam int CORE_READY = 0;
  localparam int FLUSH_BUSY = 1;
  localparam int FLUSH_DONE = 2;
  localparam int CHECK_FAIL = 3;
  localparam int REFUSED    = 4;

  // Request modes at the verify unit
  localparam bit [1:0] MODE_CHECKED   = 2'd0;
  localparam bit [1:0] MODE_UNCHECKED = 2'd1;
  localparam bit [1:0] MODE_REFUSED   = 2'd2;

  // Multiply in GF(2^128) with x^128 + x^7 + x^2 + x + 1, bit i = x^i
  function automatic bit [127:0] gf_mul(bit [127:0] a, bit [127:0] b);
    bit [127:0] product;
    bit [127:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 128; i++) begin
      if (b[i])
        product ^= term;
      term = {term[126:0], 1'b0} ^ (term[127] ? 128'h87 : 128'h0);
    end
    return product;
  endfunction

  // Pack the tweak of block 0
  function automatic bit [127:0] tweak_t0(bit [7:0] keyid, bit [30:0] addr, bit [1:0] slice, bit [2:0] unit);
    bit [127:0] t0;
    t0 = '0;
    t0[9:2]   = keyid;
    t0[40:10] = addr;
    t0[42:41] = slice;
    t0[45:43] = unit;
    return t0;
  endfunction

  // Form the four block masks of one request
  function automatic bit [511:0] block_masks(bit [127:0] key, bit [7:0] keyid, bit [30:0] addr,
                                             bit [1:0] slice, bit [2:0] unit);
    bit [127:0] t0;
    bit [511:0] masks;
    t0 = tweak_t0(keyid, addr, slice, unit);
    for (int b = 0; b < 4; b++)
      masks[128*b +: 128] = gf_mul(key, t0 ^ 128'(b));
    return masks;
  endfunction

  // Tag line address and slot of a line
  function automatic bit [30:0] tag_line(bit [2:0] tag_base, bit [30:0] addr);
    return {tag_base, addr[30:3]};
  endfunction

endpackage
