// Bank conflicts of the fragment buffer over the bench's measuring windows
`timescale 1ns/1ps

module bank_conflicts;

    wire       core_clk = evb_tb.core_clk;
    wire       measuring = evb_tb.measuring;

    // bank requests and waiting writes
    wire [3:0] read;
    wire [3:0] write;
    wire [3:0] waiting;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            assign read[b] = evb_tb.dut.u_buffer.bank[b].u_hold.read_valid;
            assign write[b] = evb_tb.dut.u_buffer.bank[b].u_hold.write_valid;
            assign waiting[b] = evb_tb.dut.u_buffer.bank[b].u_hold.valid[0];
        end
    endgenerate

    // window and run totals
    integer phase = 0;
    reg     was_measuring = 1'b0;
    integer cycles = 0;
    integer writes = 0;
    integer reads = 0;
    integer conflicts = 0;
    integer hold_busy = 0;
    integer all_cycles = 0;
    integer all_writes = 0;
    integer all_reads = 0;
    integer all_conflicts = 0;
    integer all_hold_busy = 0;

    function real per_kcycle(input integer count, input integer window);
        per_kcycle = (window > 0) ? 1000.0 * count / window : 0.0;
    endfunction

    // Sampled on the falling edge, where the bench's flag and the requests for the coming rising
    // edge have both settled; the bench sets its flag from a task right after a rising edge.
    always @(negedge core_clk) begin
        if (measuring) begin
            if (!was_measuring) begin
                cycles = 0;
                writes = 0;
                reads = 0;
                conflicts = 0;
                hold_busy = 0;
            end
            cycles = cycles + 1;
            writes = writes + write[0] + write[1] + write[2] + write[3];
            reads = reads + read[0] + read[1] + read[2] + read[3];
            conflicts = conflicts + ((read & write) != 4'd0);
            hold_busy = hold_busy + (waiting != 4'd0);
        end else if (was_measuring) begin
            $display("THROUGHPUT phase %0d window_cycles %0d writes %0d reads %0d bank_conflicts %0d hold_busy_cycles %0d writes_per_kcycle %0.1f reads_per_kcycle %0.1f conflicts_per_kcycle %0.1f bench_window_cycles %0.0f",
                     phase, cycles, writes, reads, conflicts, hold_busy, per_kcycle(writes, cycles),
                     per_kcycle(reads, cycles), per_kcycle(conflicts, cycles), evb_tb.fit_n);
            all_cycles = all_cycles + cycles;
            all_writes = all_writes + writes;
            all_reads = all_reads + reads;
            all_conflicts = all_conflicts + conflicts;
            all_hold_busy = all_hold_busy + hold_busy;
            phase = phase + 1;
        end
        was_measuring = measuring;
    end

    // A window still open at the end is left out.
    final begin
        if (phase == 0) begin
            $display("bank_conflicts: the bench closed no measuring window");
        end else begin
            $display("THROUGHPUT all window_cycles %0d writes %0d reads %0d bank_conflicts %0d hold_busy_cycles %0d writes_per_kcycle %0.1f reads_per_kcycle %0.1f conflicts_per_kcycle %0.1f",
                     all_cycles, all_writes, all_reads, all_conflicts, all_hold_busy,
                     per_kcycle(all_writes, all_cycles), per_kcycle(all_reads, all_cycles),
                     per_kcycle(all_conflicts, all_cycles));
        end
    end

endmodule
