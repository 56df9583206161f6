// State flops of one descriptor. The chain, tail and identity groups load
// shared buses on clocks gated by their own write, so they need no hold mux.
// The chain fields are valid only once chain_valid is set by the first append.
// The expired bit is set by the timeout scan for open and aborted descriptors
// alike, and retired marks an aborted one that has left the order list.
module evb_desc_entry (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire       insert,
    input  wire       insert_marker,
    input  wire [7:0] insert_hash,
    input  wire [9:0] insert_arrival,

    input  wire       count_up,
    input  wire       count_down,

    input  wire       append,
    input  wire [7:0] append_mask,
    input  wire [8:0] append_head,
    input  wire [8:0] append_tail,
    input  wire [9:0] append_pages,

    input  wire       mark_aborted,
    input  wire       mark_releasing,
    input  wire       mark_done,
    input  wire       set_expired,
    input  wire       mark_retired,
    input  wire       pass_retired,
    input  wire       free,
    input  wire       free_generation,
    input  wire       release_held,
    input  wire       release_generation,

    input  wire       bucket_link_write,
    input  wire       bucket_link_valid_new,
    input  wire [5:0] bucket_link_new,
    input  wire       order_link_write_a,
    input  wire [5:0] order_link_a,
    input  wire       order_link_write_b,
    input  wire [5:0] order_link_b,

    output reg        valid,
    output reg  [1:0] state,
    output reg        chain_valid,
    output reg  [7:0] mask,
    output reg  [3:0] count,
    output reg  [8:0] head,
    output reg  [8:0] tail,
    output reg  [9:0] pages,
    output reg  [7:0] hash,
    output reg        bucket_link_valid,
    output reg  [5:0] bucket_link,
    output reg  [5:0] order_link,
    output reg  [9:0] arrival,
    output reg        expired,
    output reg        done,
    output reg        held
);

    localparam [1:0] STATE_OPEN      = 2'd0;
    localparam [1:0] STATE_ABORTED   = 2'd1;
    localparam [1:0] STATE_RELEASING = 2'd2;

    reg        generation;
    reg        retired;
    wire       chain_clk;
    wire       tail_clk;
    wire       identity_clk;
    wire       status_clk;
    wire       tail_write;
    wire       status_write;

    wire       passed       = pass_retired && retired;
    wire       unhold       = release_held && held && (generation == release_generation);

    assign tail_write   = append && !chain_valid;
    assign status_write = insert | count_up | count_down | append | mark_aborted | mark_releasing |
                          mark_done | set_expired | mark_retired | passed | free | unhold |
                          bucket_link_write | order_link_write_a | order_link_write_b;

    evb_clock_gate u_chain_gate (
        .clk        (clk),
        .enable     (append),
        .test_enable(scan_en),
        .gated_clk  (chain_clk)
    );

    evb_clock_gate u_tail_gate (
        .clk        (clk),
        .enable     (tail_write),
        .test_enable(scan_en),
        .gated_clk  (tail_clk)
    );

    evb_clock_gate u_identity_gate (
        .clk        (clk),
        .enable     (insert),
        .test_enable(scan_en),
        .gated_clk  (identity_clk)
    );

    evb_clock_gate u_status_gate (
        .clk        (clk),
        .enable     (status_write),
        .test_enable(scan_en),
        .gated_clk  (status_clk)
    );

    // page chain
    always @(posedge chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask  <= 8'd0;
            head  <= 9'd0;
            pages <= 10'd0;
        end else begin
            mask  <= append_mask;
            head  <= append_head;
            pages <= append_pages;
        end
    end

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n)
            tail <= 9'd0;
        else
            tail <= append_tail;
    end

    // bucket and arrival time
    always @(posedge identity_clk or negedge rst_n) begin
        if (!rst_n) begin
            hash    <= 8'd0;
            arrival <= 10'd0;
        end else begin
            hash    <= insert_hash;
            arrival <= insert_arrival;
        end
    end

    // valid, state and completion
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid       <= 1'b0;
            state       <= STATE_OPEN;
            chain_valid <= 1'b0;
            expired     <= 1'b0;
            retired     <= 1'b0;
            done        <= 1'b0;
        end else if (insert) begin
            valid       <= 1'b1;
            state       <= insert_marker ? STATE_ABORTED : STATE_OPEN;
            chain_valid <= 1'b0;
            expired     <= 1'b0;
            retired     <= 1'b0;
            done        <= 1'b0;
        end else begin
            if (free)
                valid <= 1'b0;
            if (mark_aborted)
                state <= STATE_ABORTED;
            else if (mark_releasing)
                state <= STATE_RELEASING;
            if (append)
                chain_valid <= 1'b1;
            if (set_expired)
                expired <= 1'b1;
            if (mark_retired)
                retired <= 1'b1;
            if (mark_done || passed)
                done <= 1'b1;
        end
    end

    // fragments in flight
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n)
            count <= 4'd0;
        else if (insert)
            count <= insert_marker ? 4'd0 : 4'd1;
        else if (count_up && !count_down)
            count <= count + 4'd1;
        else if (count_down && !count_up)
            count <= count - 4'd1;
    end

    // links
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket_link_valid <= 1'b0;
            bucket_link       <= 6'd0;
            order_link        <= 6'd0;
        end else begin
            if (bucket_link_write) begin
                bucket_link_valid <= bucket_link_valid_new;
                bucket_link       <= bucket_link_new;
            end
            if (order_link_write_a)
                order_link <= order_link_a;
            else if (order_link_write_b)
                order_link <= order_link_b;
        end
    end

    // held after the free until its generation has drained
    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            held       <= 1'b0;
            generation <= 1'b0;
        end else if (free) begin
            held       <= 1'b1;
            generation <= free_generation;
        end else if (unhold) begin
            held <= 1'b0;
        end
    end

endmodule
