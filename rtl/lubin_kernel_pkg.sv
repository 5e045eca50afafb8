// Schedule constants and small functions shared by the kernel units.
package lubin_kernel_pkg;

  // Band starts inside a group of four bands, 15 cycles a group
  localparam logic [3:0][4:0] BAND_OFFSET = {5'd11, 5'd8, 5'd4, 5'd0};

  // Depth of each history write queue (LUBIN-NLEC kernel, section Write queues)
  localparam int QUEUE_DEPTH = 5;

  // Tap read by each load slot. The newest tap is loaded in the middle slot so
  // that a history write left over at the start of a pass drains before it.
  function automatic logic [1:0] slot_tap(input logic [1:0] slot);
    case (slot)
      2'd0:    return 2'd1;
      2'd1:    return 2'd0;
      default: return 2'd2;
    endcase
  endfunction

  // Register-file entry of a band's load slot, the same in both halves
  function automatic logic [2:0] slot_entry(input logic [3:0] band, input logic [1:0] slot);
    logic [5:0] index;
    index = 6'(band) * 6'd3 + 6'(slot);
    return index[2:0];
  endfunction

endpackage
