// ============================================================================
// txarb_pkg.sv : constants, types and helpers of the scheduler
// ============================================================================

package txarb_pkg;

  // Class codes
  localparam logic [1:0] CLASS_P   = 2'd0;
  localparam logic [1:0] CLASS_NP  = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // Metadata word
  localparam int META_FIRST_CELL = 0;
  localparam int META_DWORDS     = 9;
  localparam int META_ARRIVAL    = 20;
  localparam int META_RO         = 33;

  // Largest deficit in beats
  localparam logic [10:0] DEFICIT_MAX = 11'd2047;

  // Quantum written by the initialization pass
  localparam logic [9:0] QUANTUM_DEFAULT = 10'd8;

  // DRR state word, bits 56:0 of a DRR memory word
  typedef struct packed {
    logic [2:0]      head_valid;
    logic [2:0][8:0] heads;
    logic [5:0]      link;
    logic [10:0]     deficit;
    logic [9:0]      quantum;
  } drr_word_t;

  localparam logic [63:0] MASK_QUANTUM = 64'h0000_0000_0000_03FF;
  localparam logic [63:0] MASK_STATE   = 64'h01FF_FFFF_FFFF_FC00;

  // Head field and valid bit of one class in a DRR word
  function automatic logic [63:0] head_mask(input logic [1:0] class_code);
    logic [63:0] mask;
    mask = 64'h1FF << (27 + 9 * int'(class_code));
    mask[54 + int'(class_code)] = 1'b1;
    return mask;
  endfunction

  // Arrival number a is older than b, modulo 8192
  function automatic logic older(input logic [12:0] a, input logic [12:0] b);
    return a[12] ^ b[12] ^ less_12(a[11:0], b[11:0]);
  endfunction

  // Egress beats of a TLP, also its DRR cost
  function automatic logic [6:0] cost_beats(input logic [10:0] dwords);
    return 7'((dwords + 11'd19) >> 4);
  endfunction

  // Data credits of a TLP
  function automatic logic [8:0] data_credits(input logic [10:0] dwords);
    return 9'((dwords + 11'd3) >> 2);
  endfunction

  // a < b for 12-bit values, as a tree of four 3-bit groups so that it maps
  // with a few levels instead of a borrow chain
  function automatic logic less_12(input logic [11:0] a, input logic [11:0] b);
    logic [3:0] lower;
    logic [3:1] equal;
    for (int g = 0; g < 4; g++) begin
      lower[g] = a[3 * g +: 3] < b[3 * g +: 3];
    end
    for (int g = 1; g < 4; g++) begin
      equal[g] = a[3 * g +: 3] == b[3 * g +: 3];
    end
    return lower[3] || (equal[3] && lower[2]) || (equal[3] && equal[2] && lower[1]) || (equal[3] && equal[2] && equal[1] && lower[0]);
  endfunction

  // Deficit plus quantum, saturating
  function automatic logic [10:0] add_quantum(input logic [10:0] deficit, input logic [9:0] quantum);
    logic [11:0] sum;
    sum = {1'b0, deficit} + {2'b0, quantum};
    return sum[11] ? DEFICIT_MAX : sum[10:0];
  endfunction

endpackage
