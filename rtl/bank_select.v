module bank_select #(
    parameter integer ENTRIES = 2,
    parameter integer WIDTH = 1
) (
    input [ENTRIES-1:0] select,
    input [ENTRIES*WIDTH-1:0] entries,
    output reg [WIDTH-1:0] entry
);

    // and-or of one-hot selected entries, so that no index bit drives a wide shifter
    integer index;

    always @* begin
        entry = {WIDTH{1'b0}};
        for (index = 0; index < ENTRIES; index = index + 1)
            entry = entry | {WIDTH{select[index]}} & entries[WIDTH*index +: WIDTH];
    end

endmodule
