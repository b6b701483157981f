// Signed multiplier in two or three pipeline stages, built from products of operand slices.
module eq_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter int A_PARTS = 1,                  // slices of a, 1 or 2
    parameter int PARTS = 2,                    // slices of b, 2 to 5
    parameter int STAGES = 2                    // 3 sums the products of each slice of a in a stage of its own
) (
    input  logic                              clk,
    input  logic                              enable,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int WIDTH = A_WIDTH + B_WIDTH;
    localparam int A_SLICE = (A_WIDTH + A_PARTS - 1) / A_PARTS;
    localparam int SLICE = (B_WIDTH + PARTS - 1) / PARTS;
    localparam int ROW_WIDTH = A_SLICE + 1 + B_WIDTH;

    logic signed [WIDTH-1:0] partial [A_PARTS][PARTS];  // slices of a and b, placed at the weight of b's slice

    // STAGE 1: PARTIAL PRODUCTS
    // Lower slices are unsigned and the top slice of each operand carries its sign
    for (genvar k = 0; k < A_PARTS; k++) begin : g_a_part
        localparam int A_LOW = k * A_SLICE;
        localparam int A_HIGH = (k == A_PARTS - 1) ? A_WIDTH - 1 : (k + 1) * A_SLICE - 1;
        localparam int A_SIZE = (k == A_PARTS - 1) ? A_HIGH - A_LOW + 1 : A_HIGH - A_LOW + 2;

        logic signed [A_SIZE-1:0] a_slice;

        if (k == A_PARTS - 1) begin : g_signed
            assign a_slice = $signed(a[A_HIGH:A_LOW]);
        end else begin : g_unsigned
            assign a_slice = $signed({1'b0, a[A_HIGH:A_LOW]});
        end

        for (genvar p = 0; p < PARTS; p++) begin : g_part
            localparam int LOW = p * SLICE;
            localparam int HIGH = (p == PARTS - 1) ? B_WIDTH - 1 : (p + 1) * SLICE - 1;

            logic signed [HIGH-LOW+1:0] slice;

            if (p == PARTS - 1) begin : g_signed
                assign slice = $signed({b[HIGH], b[HIGH:LOW]});
            end else begin : g_unsigned
                assign slice = $signed({1'b0, b[HIGH:LOW]});
            end

            always_ff @(posedge clk) begin
                if (enable) begin
                    partial[k][p] <= WIDTH'(a_slice * slice) <<< LOW;
                end
            end
        end
    end

    // STAGE 2 AND 3: SUMS
    // With three stages, a slice of a times the whole of b is summed at its own width, so that the
    // carry chain of stage 2 ends below the product's sign extension
    if (STAGES == 3) begin : g_three
        logic signed [ROW_WIDTH-1:0] row [A_PARTS];

        for (genvar k = 0; k < A_PARTS; k++) begin : g_row
            always_ff @(posedge clk) begin
                if (enable) begin
                    row[k] <= sum_row(partial[k]);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (enable) begin
                product <= sum_rows(row);
            end
        end
    end else begin : g_two
        always_ff @(posedge clk) begin
            if (enable) begin
                product <= sum_parts(partial);
            end
        end
    end

    function automatic logic signed [ROW_WIDTH-1:0] sum_row(input logic signed [WIDTH-1:0] terms [PARTS]);
        logic signed [ROW_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < PARTS; i++) begin
            total = total + ROW_WIDTH'(terms[i]);
        end
        return total;
    endfunction

    function automatic logic signed [WIDTH-1:0] sum_rows(input logic signed [ROW_WIDTH-1:0] terms [A_PARTS]);
        logic signed [WIDTH-1:0] total;
        total = '0;
        for (int k = 0; k < A_PARTS; k++) begin
            total = total + (WIDTH'(terms[k]) <<< (k * A_SLICE));
        end
        return total;
    endfunction

    function automatic logic signed [WIDTH-1:0] sum_parts(input logic signed [WIDTH-1:0] terms [A_PARTS][PARTS]);
        logic signed [WIDTH-1:0] total;
        total = '0;
        for (int k = 0; k < A_PARTS; k++) begin
            for (int i = 0; i < PARTS; i++) begin
                total = total + (terms[k][i] <<< (k * A_SLICE));
            end
        end
        return total;
    endfunction

endmodule
