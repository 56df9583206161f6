// Fragment buffer: write steering, four banks, allocator, read engine and streams
//
// Page p is row p of the four banks, with word w in bank (w + p) mod 4.
// Reads win each bank, and writes that meet a read wait in the bank's hold
// queue. Every bank output is captured in a flop at the macro before the
// bank mux.
module evb_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // buffer words from the arbiter
    input  wire        wr_valid,
    input  wire [2:0]  wr_port,
    input  wire [5:0]  wr_desc,
    input  wire [63:0] wr_data,
    input  wire [1:0]  wr_beats,
    input  wire        wr_first,
    input  wire        wr_last,
    input  wire        wr_straggler,
    input  wire        wr_cancel,
    output wire [7:0]  wr_port_ready,

    // append to the lookup
    output wire        ap_valid,
    output wire [5:0]  ap_desc,
    output wire [63:0] ap_select,
    output wire [2:0]  ap_port,
    output wire [8:0]  ap_first,
    output wire [8:0]  ap_last,
    output wire [9:0]  ap_pages,
    output wire        ap_cancel,
    input  wire [1:0]  ap_kind,
    input  wire [8:0]  ap_head,
    input  wire        ap_head_valid,

    // release and free-chain commands
    input  wire        rl_valid,
    output wire        rl_ready,
    input  wire [5:0]  rl_desc,
    input  wire [23:0] rl_evn,
    input  wire [7:0]  rl_mask,
    input  wire [7:0]  rl_enable,
    input  wire        rl_timeout,
    input  wire [8:0]  rl_head,
    input  wire [8:0]  rl_tail,
    input  wire [9:0]  rl_pages,
    output wire        rl_done,
    output wire [5:0]  rl_done_desc,
    input  wire        fc_valid,
    output wire        fc_ready,
    input  wire [8:0]  fc_head,
    input  wire [8:0]  fc_tail,
    input  wire [9:0]  fc_pages,


    // output streams
    output wire [63:0] evt_tdata,
    output wire [7:0]  evt_tkeep,
    output wire        evt_tuser,
    output wire        evt_tlast,
    output wire        evt_tvalid,
    input  wire        evt_tready,
    output wire [63:0] strag_tdata,
    output wire [7:0]  strag_tkeep,
    output wire        strag_tuser,
    output wire        strag_tlast,
    output wire        strag_tvalid,
    input  wire        strag_tready,

    // counters and monitors
    output reg         cnt_straggler_sent,
    output wire        cnt_word_written,
    output wire        cnt_word_read,
    output reg         read_latency_valid,
    output reg  [3:0]  read_latency,
    output wire [9:0]  free_pages
);

    // allocator
    wire        pool_valid;
    wire [8:0]  pool_page;
    wire        pool_take;
    wire        pool_next_valid;
    wire [1:0]  pool_next_bank;
    wire        link_push;
    wire [8:0]  link_page;
    wire [15:0] link_data;
    wire        link_full;
    wire        link_almost_full;
    wire        link_third;
    wire        splice_write_valid;
    wire [8:0]  splice_write_first;
    wire [8:0]  splice_write_last;
    wire [9:0]  splice_write_pages;
    wire        splice_event_valid;
    wire        splice_event_ready;
    wire [8:0]  splice_event_first;
    wire [8:0]  splice_event_last;
    wire [9:0]  splice_event_pages;
    wire        splice_orphan_valid;
    wire        splice_orphan_ready;
    wire [8:0]  splice_orphan_first;
    wire [8:0]  splice_orphan_last;
    wire [9:0]  splice_orphan_pages;
    wire        splice_full;
    wire        splice_almost_full;
    wire        splice_third;
    wire        fetch_event_request;
    wire [8:0]  fetch_event_page;
    wire        fetch_event_grant;
    wire        fetch_orphan_request;
    wire [8:0]  fetch_orphan_page;
    wire        fetch_orphan_grant;
    wire [15:0] fetch_data;

    evb_alloc u_alloc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .pool_valid(pool_valid),
        .pool_page(pool_page),
        .pool_next_valid(pool_next_valid),
        .pool_next_bank(pool_next_bank),
        .pool_take(pool_take),
        .link_push(link_push),
        .link_page(link_page),
        .link_data(link_data),
        .link_third(link_third),
        .link_full(link_full),
        .link_almost_full(link_almost_full),
        .splice_write_valid(splice_write_valid),
        .splice_write_first(splice_write_first),
        .splice_write_last(splice_write_last),
        .splice_write_pages(splice_write_pages),
        .fc_valid(fc_valid),
        .fc_ready(fc_ready),
        .fc_head(fc_head),
        .fc_tail(fc_tail),
        .fc_pages(fc_pages),
        .splice_event_valid(splice_event_valid),
        .splice_event_ready(splice_event_ready),
        .splice_event_first(splice_event_first),
        .splice_event_last(splice_event_last),
        .splice_event_pages(splice_event_pages),
        .splice_orphan_valid(splice_orphan_valid),
        .splice_orphan_ready(splice_orphan_ready),
        .splice_orphan_first(splice_orphan_first),
        .splice_orphan_last(splice_orphan_last),
        .splice_orphan_pages(splice_orphan_pages),
        .splice_third(splice_third),
        .splice_full(splice_full),
        .splice_almost_full(splice_almost_full),
        .fetch_event_request(fetch_event_request),
        .fetch_event_page(fetch_event_page),
        .fetch_event_grant(fetch_event_grant),
        .fetch_orphan_request(fetch_orphan_request),
        .fetch_orphan_page(fetch_orphan_page),
        .fetch_orphan_grant(fetch_orphan_grant),
        .fetch_data(fetch_data),
        .free_pages(free_pages)
    );

    // write steering
    wire [3:0]  hold_almost_full;
    wire [3:0]  hold_half;
    wire [3:0]  hold_full;
    wire        orphan_push;
    wire [8:0]  orphan_first;
    wire [8:0]  orphan_last;
    wire [5:0]  orphan_pages;
    wire [1:0]  orphan_words;
    wire [1:0]  orphan_beats;
    wire        orphan_full;
    wire        orphan_almost_full;
    wire        orphan_third;
    wire        write_valid;
    wire [1:0]  write_bank;
    wire [8:0]  write_addr;
    wire [63:0] write_data;

    evb_write_steer u_steer (
        .clk(clk),
        .rst_n(rst_n),
        .wr_valid(wr_valid),
        .wr_port(wr_port),
        .wr_desc(wr_desc),
        .wr_data(wr_data),
        .wr_beats(wr_beats),
        .wr_first(wr_first),
        .wr_last(wr_last),
        .wr_straggler(wr_straggler),
        .wr_cancel(wr_cancel),
        .wr_port_ready(wr_port_ready),
        .ap_valid(ap_valid),
        .ap_desc(ap_desc),
        .ap_select(ap_select),
        .ap_port(ap_port),
        .ap_first(ap_first),
        .ap_last(ap_last),
        .ap_pages(ap_pages),
        .ap_cancel(ap_cancel),
        .ap_kind(ap_kind),
        .ap_head(ap_head),
        .ap_head_valid(ap_head_valid),
        .pool_valid(pool_valid),
        .pool_page(pool_page),
        .pool_next_valid(pool_next_valid),
        .pool_next_bank(pool_next_bank),
        .pool_take(pool_take),
        .hold_half(hold_half),
        .hold_almost_full(hold_almost_full),
        .hold_full(hold_full),
        .link_third(link_third),
        .link_full(link_full),
        .link_almost_full(link_almost_full),
        .splice_third(splice_third),
        .splice_full(splice_full),
        .splice_almost_full(splice_almost_full),
        .orphan_third(orphan_third),
        .orphan_full(orphan_full),
        .orphan_almost_full(orphan_almost_full),
        .bank_write_valid(write_valid),
        .bank_write_bank(write_bank),
        .bank_write_addr(write_addr),
        .bank_write_data(write_data),
        .link_push(link_push),
        .link_page(link_page),
        .link_data(link_data),
        .splice_push(splice_write_valid),
        .splice_first(splice_write_first),
        .splice_last(splice_write_last),
        .splice_pages(splice_write_pages),
        .orphan_push(orphan_push),
        .orphan_first(orphan_first),
        .orphan_last(orphan_last),
        .orphan_pages(orphan_pages),
        .orphan_words(orphan_words),
        .orphan_beats(orphan_beats),
        .cnt_word_written(cnt_word_written)
    );

    // read engine
    wire         read_valid;
    wire [1:0]   read_bank;
    wire [8:0]   read_addr;
    wire [3:0]   hold_hit;
    wire [255:0] hold_hit_data;
    wire [255:0] capture;
    wire         capture_valid;
    wire [1:0]   capture_bank;
    wire [8:0]   capture_addr;
    wire [3:0]   event_held;
    wire [3:0]   strag_held;
    wire         out_event_push;
    wire         out_strag_push;
    wire [78:0]  out_word;
    reg  [3:0]   now;

    evb_read_engine u_read (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .rl_valid(rl_valid),
        .rl_ready(rl_ready),
        .rl_desc(rl_desc),
        .rl_evn(rl_evn),
        .rl_mask(rl_mask),
        .rl_enable(rl_enable),
        .rl_timeout(rl_timeout),
        .rl_head(rl_head),
        .rl_tail(rl_tail),
        .rl_pages(rl_pages),
        .rl_done(rl_done),
        .rl_done_desc(rl_done_desc),
        .orphan_push(orphan_push),
        .orphan_first(orphan_first),
        .orphan_last(orphan_last),
        .orphan_pages(orphan_pages),
        .orphan_words(orphan_words),
        .orphan_beats(orphan_beats),
        .orphan_third(orphan_third),
        .orphan_full(orphan_full),
        .orphan_almost_full(orphan_almost_full),
        .fetch_event_request(fetch_event_request),
        .fetch_event_page(fetch_event_page),
        .fetch_event_grant(fetch_event_grant),
        .fetch_orphan_request(fetch_orphan_request),
        .fetch_orphan_page(fetch_orphan_page),
        .fetch_orphan_grant(fetch_orphan_grant),
        .fetch_data(fetch_data),
        .splice_event_valid(splice_event_valid),
        .splice_event_ready(splice_event_ready),
        .splice_event_first(splice_event_first),
        .splice_event_last(splice_event_last),
        .splice_event_pages(splice_event_pages),
        .splice_orphan_valid(splice_orphan_valid),
        .splice_orphan_ready(splice_orphan_ready),
        .splice_orphan_first(splice_orphan_first),
        .splice_orphan_last(splice_orphan_last),
        .splice_orphan_pages(splice_orphan_pages),
        .read_valid(read_valid),
        .read_bank(read_bank),
        .read_addr(read_addr),
        .hold_hit(hold_hit),
        .hold_hit_data(hold_hit_data),
        .capture(capture),
        .capture_valid(capture_valid),
        .capture_bank(capture_bank),
        .capture_addr(capture_addr),
        .event_held(event_held),
        .strag_held(strag_held),
        .now(now),
        .out_event_push(out_event_push),
        .out_strag_push(out_strag_push),
        .out_word(out_word),
        .cnt_word_read(cnt_word_read)
    );

    // banks with their hold queues and capture flops
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [35:0]  bank_addr;
    wire [255:0] bank_wdata;
    wire [255:0] bank_rdata;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire        capture_clk;
            reg  [63:0] captured;

            // Four entries, not three: port readiness is decided from registers before the
            // cycle's read is known, so one entry is kept for the word in the data-in register.
            evb_hold_queue #(
                .DEPTH(4)
            ) u_hold (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .read_valid(read_valid & (read_bank == b)),
                .read_addr(read_addr),
                .hit_addr(capture_addr),
                .write_valid(write_valid & (write_bank == b)),
                .write_addr(write_addr),
                .write_data(write_data),
                .hit(hold_hit[b]),
                .hit_data(hold_hit_data[64*b +: 64]),
                .half(hold_half[b]),
                .almost_full(hold_almost_full[b]),
                .full(hold_full[b]),
                .bank_enable(bank_enable[b]),
                .bank_write(bank_write[b]),
                .bank_addr(bank_addr[9*b +: 9]),
                .bank_wdata(bank_wdata[64*b +: 64])
            );

            evb_clock_gate u_capture_gate (
                .clk(clk),
                .enable(capture_valid & (capture_bank == b)),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= bank_rdata[64*b +: 64];
            end

            assign capture[64*b +: 64] = captured;
        end
    endgenerate

    evb_sram_512x64 u_bank0 (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .addr(bank_addr[8:0]),
        .wdata(bank_wdata[63:0]),
        .rdata(bank_rdata[63:0])
    );

    evb_sram_512x64 u_bank1 (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .addr(bank_addr[17:9]),
        .wdata(bank_wdata[127:64]),
        .rdata(bank_rdata[127:64])
    );

    evb_sram_512x64 u_bank2 (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .addr(bank_addr[26:18]),
        .wdata(bank_wdata[191:128]),
        .rdata(bank_rdata[191:128])
    );

    evb_sram_512x64 u_bank3 (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .addr(bank_addr[35:27]),
        .wdata(bank_wdata[255:192]),
        .rdata(bank_rdata[255:192])
    );

    // output streams
    wire        event_track;
    wire [3:0]  event_stamp;
    wire        event_fresh;
    wire        strag_track;
    wire [3:0]  strag_stamp;
    wire        strag_fresh;

    evb_out_queue u_event_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(out_event_push),
        .push_word(out_word),
        .ready(evt_tready),
        .held(event_held),
        .tdata(evt_tdata),
        .tkeep(evt_tkeep),
        .tuser(evt_tuser),
        .tlast(evt_tlast),
        .tvalid(evt_tvalid),
        .track(event_track),
        .stamp(event_stamp),
        .fresh(event_fresh)
    );

    // Every straggler packet is one whole fragment, so strag_tuser is tied low
    // and the queue's copy of the bit is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    evb_out_queue u_strag_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(out_strag_push),
        .push_word(out_word),
        .ready(strag_tready),
        .held(strag_held),
        .tdata(strag_tdata),
        .tkeep(strag_tkeep),
        .tuser(),
        .tlast(strag_tlast),
        .tvalid(strag_tvalid),
        .track(strag_track),
        .stamp(strag_stamp),
        .fresh(strag_fresh)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign strag_tuser = 1'b0;

    // monitors: latency of reads that found their stream empty and ready
    wire event_timed = evt_tvalid & evt_tready & event_fresh & event_track;
    wire strag_timed = strag_tvalid & strag_tready & strag_fresh & strag_track;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 4'd0;
            cnt_straggler_sent <= 1'b0;
            read_latency_valid <= 1'b0;
            read_latency <= 4'd0;
        end else begin
            now <= now + 4'd1;
            cnt_straggler_sent <= strag_tvalid & strag_tready & strag_tlast;
            read_latency_valid <= event_timed | strag_timed;
            read_latency <= now + 4'd1 - (event_timed ? event_stamp : strag_stamp);
        end
    end

endmodule
