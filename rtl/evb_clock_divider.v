// Register clock, core clock divided by two.
// The core reset pin stops the divider through a two-flop synchronizer, so
// reg_clk stops low after a full high phase and starts again with a full low
// phase. An asynchronous clear of the divider would cut a runt pulse instead.
module evb_clock_divider (
    input  wire core_clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire reg_clk
);

    wire run;
    reg  divide_q;

    // The synchronizer has no clear, because one would reach the divider's D
    // input at any time. The reset pin must be held for three core_clk edges,
    // which also sets the divider at power-up.
    evb_sync u_stop_sync (
        .clk(core_clk),
        .rst_n(1'b1),
        .d(rst_n),
        .q(run)
    );

    always @(posedge core_clk) begin
        divide_q <= run && !divide_q;
    end

    // test mode runs the register block on the core clock itself
    evb_clock_mux u_clock_mux (
        .clk0(divide_q),
        .clk1(core_clk),
        .select(scan_mode),
        .clk_out(reg_clk)
    );

endmodule
