// Reset sampled by its own clock, with an early warning two cycles before the reset.
module eq_reset_seq (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic warn,                          // reset seen, two cycles before rst_n_out falls
    output logic rst_n_out
);

    logic sample1_q;
    logic sample2_q;
    logic delay1_q;
    logic delay2_q;

    // The input is sampled as data, so the reset asserts and releases on clock edges
    always_ff @(posedge clk) begin
        sample1_q <= rst_n_in;
        sample2_q <= sample1_q;
        delay1_q <= sample2_q;
        delay2_q <= delay1_q;
    end

    // Scan needs the reset straight from the pin
    assign warn = test_mode ? ~rst_n_in : ~sample2_q;
    assign rst_n_out = test_mode ? rst_n_in : delay2_q;

endmodule
