// CRC-32 over 64 or 32 bits a cycle, most significant bit first. The next
// state is an XOR of selected state and data bits, and the selection is worked
// out at elaboration by running the serial LFSR on dependency masks. The output
// is the one's complement of the state after folding the current word, so it
// can be compared with or written into the frame's CRC field in the same cycle.
module tlp_crc32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [1:0]  in_mode,
  input  wire [63:0] in_data,
  output wire [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam logic [31:0] START = 32'hFFFF_FFFF;

  // Bit j of a mask selects bit j of {data, state}: state in 31:0, data in 95:32
  function automatic logic [31:0][95:0] fold_masks(input int bits);
    logic [31:0][95:0] masks;
    logic [95:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      masks[j] = 96'(1) << j;
    end
    for (int n = 0; n < bits; n++) begin
      feedback = masks[31] ^ (96'(1) << (95 - n));
      for (int j = 31; j > 0; j--) begin
        masks[j] = POLY[j] ? masks[j-1] ^ feedback : masks[j-1];
      end
      masks[0] = feedback;
    end
    return masks;
  endfunction

  localparam logic [3071:0] FOLD64 = fold_masks(64);
  localparam logic [3071:0] FOLD32 = fold_masks(32);

  logic [31:0] state;
  logic [31:0] start;
  logic [95:0] fold_in;
  logic [31:0] next64;
  logic [31:0] next32;
  logic [31:0] next;

  assign start = in_first ? START : state;
  assign fold_in = {in_data, start};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next64[j] = ^(fold_in & FOLD64[96*j +: 96]);
      next32[j] = ^(fold_in & FOLD32[96*j +: 96]);
    end
  end

  always_comb begin
    case (in_mode)
      2'd0: next = next64;
      2'd1: next = next32;
      default: next = start;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
    end else if (in_valid) begin
      state <= next;
    end
  end

  assign crc = ~next;

endmodule
