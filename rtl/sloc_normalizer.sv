// Arithmetic right shift of a rounded value by 7 to 37, with saturation to 16 bits.
module sloc_normalizer (
    input  logic [43:0] rounded,        // z + 2^(shift - 1), signed
    input  logic [5:0]  shift,
    output logic [15:0] result,
    output logic        clipped
);

    localparam int WIDTH = 44;

    logic [WIDTH-1:0] fill;
    logic [WIDTH-1:0] fmask;
    logic [WIDTH-1:0] rotated [7];
    logic [15:0]      shifted;
    logic [WIDTH-1:15] differs;
    logic             sign;

    assign sign    = rounded[WIDTH-1];
    assign fill    = {WIDTH{sign}};

    // RIGHT ROTATOR

    assign rotated[0] = rounded;

    for (genvar level = 0; level < 6; level++) begin : g_level
        localparam int STEP = 1 << level;
        assign rotated[level+1] = shift[level] ? {rotated[level][STEP-1:0], rotated[level][WIDTH-1:STEP]} : rotated[level];
    end

    // F MASK AND SIGN FILL
    // The top r bits of the rotated word are the wrapped low bits.

    assign fmask   = ~({WIDTH{1'b1}} >> shift);
    assign shifted = (rotated[6][15:0] & ~fmask[15:0]) | (fill[15:0] & fmask[15:0]);

    // OVERFLOW
    // Bits 15 and up of the rotated word hold bits r + 15 and up of the rounded value.
    // The F mask covers the wrapped low bits, which take no part.

    assign differs = (rotated[6][WIDTH-1:15] ^ fill[WIDTH-1:15]) & ~fmask[WIDTH-1:15];
    assign clipped = |differs;

    assign result = clipped ? {sign, {15{~sign}}} : shifted;

endmodule
