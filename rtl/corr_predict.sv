// ============================================================================
// corr_predict.sv    Pulse-phase predictor by forward differences
// ============================================================================

module corr_predict (
    input  logic        clk,
    input  logic        reset_west_n,
    input  logic        scan_en,

    input  logic        beat_sample,
    input  logic [5:0]  beat_pair,
    input  logic [2:0]  beat_time,

    input  logic [3:0]  pred_write,
    input  logic [31:0] pred_value,

    output logic [15:0] prd_phase
);

    logic                  step;
    logic [3:0][31:0]      term;
    logic [3:0][31:0]      stepped;
    logic [3:0]            term_enable;
    logic [3:0]            term_clk;
    logic [7:0][15:0]      replay;
    logic [7:0]            replay_enable;
    logic [7:0]            replay_clk;

    assign step = beat_sample && beat_pair == 6'd0;

    // ------------------------------------------------------------------------
    // Phase and differences
    // ------------------------------------------------------------------------

    // term 0 is the phase, terms 1 to 3 its forward differences
    assign stepped[0] = term[0] + term[1];
    assign stepped[1] = term[1] + term[2];
    assign stepped[2] = term[2] + term[3];
    assign stepped[3] = term[3];

    for (genvar index = 0; index < 4; index++) begin : g_term
        assign term_enable[index] = pred_write[index] || (step && index < 3) || !reset_west_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (term_enable[index]),
            .test_enable (scan_en),
            .gated_clk   (term_clk[index])
        );

        logic [31:0] value;

        always_ff @(posedge term_clk[index]) begin
            if (!reset_west_n) begin
                value <= '0;
            end else if (pred_write[index]) begin
                value <= pred_value;
            end else begin
                value <= stepped[index];
            end
        end

        assign term[index] = value;
    end

    // ------------------------------------------------------------------------
    // Phases of the block's time samples, replayed for pairs 1 to 63
    // ------------------------------------------------------------------------

    for (genvar time_sample = 0; time_sample < 8; time_sample++) begin : g_replay
        assign replay_enable[time_sample] = (step && beat_time == 3'(time_sample)) || !reset_west_n;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (replay_enable[time_sample]),
            .test_enable (scan_en),
            .gated_clk   (replay_clk[time_sample])
        );

        logic [15:0] phase;

        always_ff @(posedge replay_clk[time_sample]) begin
            if (!reset_west_n) begin
                phase <= '0;
            end else begin
                phase <= term[0][31:16];
            end
        end

        assign replay[time_sample] = phase;
    end

    // ------------------------------------------------------------------------
    // Phase station at the band centre
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_west_n) begin
            prd_phase <= '0;
        end else if (step) begin
            prd_phase <= term[0][31:16];
        end else begin
            prd_phase <= replay[beat_time];
        end
    end

endmodule
