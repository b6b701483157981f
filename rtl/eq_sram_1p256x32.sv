// Single-port 256x32 memory with byte enables and registered read data.
module eq_sram_1p256x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [3:0]  byte_en,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_rdata;
    logic [31:0] bit_mask;

    // BYTE ENABLES TO BIT MASK
    assign bit_mask = {{8{byte_en[3]}}, {8{byte_en[2]}}, {8{byte_en[1]}}, {8{byte_en[0]}}};

    // MACRO
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // READ DATA REGISTER
    // Loaded only in the cycle after a read, so that synthesis gives the
    // register a clock gate and it joins the gated branches of the clock tree
    logic read_done;

    always_ff @(posedge clk) begin
        read_done <= en & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            rdata <= macro_rdata;
        end
    end

endmodule
