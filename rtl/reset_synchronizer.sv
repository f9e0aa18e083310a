// Active-low reset synchronizer with synchronous assertion and release.
module reset_synchronizer #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic [STAGES-1:0] stage;

    // The chain has no asynchronous reset because the kit's scan flops have
    // none, so the output follows reset_in_n after STAGES clock edges.
    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_in_n};
    end

    assign reset_out_n = stage[STAGES-1];

endmodule
