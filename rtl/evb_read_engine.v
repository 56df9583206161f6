// Read engine: release and orphan walks, read issue and bank mux
//
// Every cycle one word read is issued (R0), for the event walk or the
// orphan walk, and only for a stream whose output queue has room for it and
// for every read of that stream still in flight. When both can go they take
// turns. The data is captured at the bank in R1 and passes the bank mux in
// R2. Header words travel the same stages with their data in bypass
// registers. A read of a held address is found in R1 and its data joins the
// bypass register of R2.
module evb_read_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // release commands
    input  wire         rl_valid,
    output wire         rl_ready,
    input  wire [5:0]   rl_desc,
    input  wire [23:0]  rl_evn,
    input  wire [7:0]   rl_mask,
    input  wire [7:0]   rl_enable,
    input  wire         rl_timeout,
    input  wire [8:0]   rl_head,
    input  wire [8:0]   rl_tail,
    input  wire [9:0]   rl_pages,
    output reg          rl_done,
    output reg  [5:0]   rl_done_desc,

    // orphaned fragments
    input  wire         orphan_push,
    input  wire [8:0]   orphan_first,
    input  wire [8:0]   orphan_last,
    input  wire [5:0]   orphan_pages,
    input  wire [1:0]   orphan_words,
    input  wire [1:0]   orphan_beats,
    output wire         orphan_third,
    output wire         orphan_full,
    output wire         orphan_almost_full,

    // link reads
    output wire         fetch_event_request,
    output wire [8:0]   fetch_event_page,
    input  wire         fetch_event_grant,
    output wire         fetch_orphan_request,
    output wire [8:0]   fetch_orphan_page,
    input  wire         fetch_orphan_grant,
    input  wire [15:0]  fetch_data,

    // splices of walked chains
    output wire         splice_event_valid,
    input  wire         splice_event_ready,
    output wire [8:0]   splice_event_first,
    output wire [8:0]   splice_event_last,
    output wire [9:0]   splice_event_pages,
    output wire         splice_orphan_valid,
    input  wire         splice_orphan_ready,
    output wire [8:0]   splice_orphan_first,
    output wire [8:0]   splice_orphan_last,
    output wire [9:0]   splice_orphan_pages,

    // banks
    output wire         read_valid,
    output wire [1:0]   read_bank,
    output wire [8:0]   read_addr,
    input  wire [3:0]   hold_hit,
    input  wire [255:0] hold_hit_data,
    input  wire [255:0] capture,
    output reg          capture_valid,
    output reg  [1:0]   capture_bank,
    output reg  [8:0]   capture_addr,

    // output queues
    input  wire [3:0]   event_held,
    input  wire [3:0]   strag_held,
    input  wire [3:0]   now,
    output wire         out_event_push,
    output wire         out_strag_push,
    output wire [78:0]  out_word,

    output reg          cnt_word_read
);

    // event walk
    wire        event_valid;
    wire        event_header;
    wire [8:0]  event_page;
    wire [1:0]  event_bank;
    wire [7:0]  event_keep;
    wire        event_user;
    wire        event_last;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [46:0] event_payload;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        event_issue;
    wire        event_done_valid;
    wire        event_done_ready;
    wire        event_done_splice;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [46:0] event_done_payload;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    evb_read_walk #(
        .PAYLOAD(47),
        .HEADER(1)
    ) u_event_walk (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .chain_valid(rl_valid),
        .chain_ready(rl_ready),
        .chain_head(rl_head),
        .chain_tail(rl_tail),
        .chain_pages(rl_pages),
        .chain_payload({rl_desc, rl_timeout, rl_enable, rl_mask, rl_evn}),
        .chain_words(2'd0),
        .chain_beats(2'd0),
        .fetch_request(fetch_event_request),
        .fetch_page(fetch_event_page),
        .fetch_grant(fetch_event_grant),
        .fetch_data(fetch_data),
        .word_valid(event_valid),
        .word_header(event_header),
        .word_page(event_page),
        .word_bank(event_bank),
        .word_keep(event_keep),
        .word_user(event_user),
        .word_last(event_last),
        .word_payload(event_payload),
        .word_issue(event_issue),
        .done_valid(event_done_valid),
        .done_ready(event_done_ready),
        .done_splice(event_done_splice),
        .done_head(splice_event_first),
        .done_tail(splice_event_last),
        .done_pages(splice_event_pages),
        .done_payload(event_done_payload)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // a release without pages is done without a splice
    assign splice_event_valid = event_done_valid & event_done_splice;
    assign event_done_ready = ~event_done_splice | splice_event_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rl_done <= 1'b0;
            rl_done_desc <= 6'd0;
        end else begin
            rl_done <= event_done_valid & event_done_ready;
            rl_done_desc <= event_done_payload[46:41];
        end
    end

    // orphan queue and walk
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   orphan_held;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [223:0] orphan_entries;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         orphan_chain_ready;
    wire         orphan_valid;
    wire [8:0]   orphan_page;
    wire [1:0]   orphan_bank;
    wire [7:0]   orphan_keep;
    wire         orphan_user;
    wire         orphan_issue;
    wire         orphan_done_valid;
    wire         orphan_done_splice;
    wire         orphan_done_ready = ~orphan_done_splice | splice_orphan_ready;

    evb_buffer_fifo #(
        .WIDTH(28),
        .DEPTH(8),
        .GATED(0)
    ) u_orphan_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(orphan_push),
        .push_data({orphan_first, orphan_last, orphan_pages, orphan_words, orphan_beats}),
        .pop(orphan_held[0] & orphan_chain_ready),
        .valid(orphan_held),
        .entries(orphan_entries)
    );

    assign orphan_third = orphan_held[5];
    assign orphan_full = orphan_held[7];
    assign orphan_almost_full = orphan_held[6];

    /* verilator lint_off PINCONNECTEMPTY */
    evb_read_walk #(
        .PAYLOAD(1),
        .HEADER(0),
        .KNOWN_TAIL(1)
    ) u_orphan_walk (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .chain_valid(orphan_held[0]),
        .chain_ready(orphan_chain_ready),
        .chain_head(orphan_entries[27:19]),
        .chain_tail(orphan_entries[18:10]),
        .chain_pages({4'd0, orphan_entries[9:4]}),
        .chain_words(orphan_entries[3:2]),
        .chain_beats(orphan_entries[1:0]),
        .chain_payload(1'b0),
        .fetch_request(fetch_orphan_request),
        .fetch_page(fetch_orphan_page),
        .fetch_grant(fetch_orphan_grant),
        .fetch_data(fetch_data),
        .word_valid(orphan_valid),
        .word_header(),
        .word_page(orphan_page),
        .word_bank(orphan_bank),
        .word_keep(orphan_keep),
        .word_user(orphan_user),
        .word_last(),
        .word_payload(),
        .word_issue(orphan_issue),
        .done_valid(orphan_done_valid),
        .done_ready(orphan_done_ready),
        .done_splice(orphan_done_splice),
        .done_head(splice_orphan_first),
        .done_tail(splice_orphan_last),
        .done_pages(splice_orphan_pages),
        .done_payload()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign splice_orphan_valid = orphan_done_valid & orphan_done_splice;

    // pipeline registers
    reg        stage1_valid;
    reg        stage1_event;
    reg        stage1_bypass;
    reg [1:0]  stage1_bank;
    reg [7:0]  stage1_keep;
    reg        stage1_user;
    reg        stage1_last;
    reg        stage1_track;
    reg [3:0]  stage1_stamp;
    reg [63:0] stage1_data;
    reg        stage2_valid;
    reg        stage2_event;
    reg        stage2_bypass;
    reg [1:0]  stage2_bank;
    reg [7:0]  stage2_keep;
    reg        stage2_user;
    reg        stage2_last;
    reg        stage2_track;
    reg [3:0]  stage2_stamp;
    reg [63:0] stage2_data;

    // room in each stream for one more read
    wire [2:0] event_count = {2'd0, event_held[0]} + {2'd0, event_held[1]} + {2'd0, event_held[2]} + {2'd0, event_held[3]};
    wire [2:0] strag_count = {2'd0, strag_held[0]} + {2'd0, strag_held[1]} + {2'd0, strag_held[2]} + {2'd0, strag_held[3]};
    wire       event_flight1 = stage1_valid & stage1_event;
    wire       event_flight2 = stage2_valid & stage2_event;
    wire       strag_flight1 = stage1_valid & ~stage1_event;
    wire       strag_flight2 = stage2_valid & ~stage2_event;
    wire [2:0] event_ahead = event_count + {2'd0, event_flight1} + {2'd0, event_flight2};
    wire [2:0] strag_ahead = strag_count + {2'd0, strag_flight1} + {2'd0, strag_flight2};
    wire       event_can = event_valid & (event_ahead < 3'd4);
    wire       orphan_can = orphan_valid & (strag_ahead < 3'd4);

    // take turns when both streams can go
    reg  issue_turn;
    wire pick_event = event_can & (~orphan_can | ~issue_turn);

    assign event_issue = pick_event;
    assign orphan_issue = orphan_can & ~pick_event;

    assign read_valid = (event_issue & ~event_header) | orphan_issue;
    assign read_bank = event_issue ? event_bank : orphan_bank;
    assign read_addr = event_issue ? event_page : orphan_page;

    wire        issue = event_issue | orphan_issue;
    wire [63:0] header_data = {23'd0, event_payload[40:0]};
    wire        bypass = event_issue & event_header;
    wire        hit = capture_valid & hold_hit[capture_bank];
    wire [63:0] hit_data = hold_hit_data[64*capture_bank +: 64];
    wire        track = event_issue ? ~event_held[0] & ~event_flight1 & ~event_flight2
                                    : ~strag_held[0] & ~strag_flight1 & ~strag_flight2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_turn <= 1'b0;
            stage1_valid <= 1'b0;
            stage1_event <= 1'b0;
            stage1_bypass <= 1'b0;
            stage1_bank <= 2'd0;
            stage1_keep <= 8'd0;
            stage1_user <= 1'b0;
            stage1_last <= 1'b0;
            stage1_track <= 1'b0;
            stage1_stamp <= 4'd0;
            stage2_valid <= 1'b0;
            stage2_event <= 1'b0;
            stage2_bypass <= 1'b0;
            stage2_bank <= 2'd0;
            stage2_keep <= 8'd0;
            stage2_user <= 1'b0;
            stage2_last <= 1'b0;
            stage2_track <= 1'b0;
            stage2_stamp <= 4'd0;
            capture_valid <= 1'b0;
            capture_bank <= 2'd0;
            capture_addr <= 9'd0;
            cnt_word_read <= 1'b0;
        end else begin
            if (event_can & orphan_can) begin
                issue_turn <= ~issue_turn;
            end

            // R0 to R1
            stage1_valid <= issue;
            if (issue) begin
                stage1_event <= event_issue;
                stage1_bypass <= bypass;
                stage1_bank <= read_bank;
                stage1_keep <= event_issue ? event_keep : orphan_keep;
                stage1_user <= event_issue ? event_user : 1'b0;
                stage1_last <= event_issue ? event_last : orphan_user;
                stage1_track <= track;
                stage1_stamp <= now;
            end

            // R1 to R2
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                stage2_event <= stage1_event;
                stage2_bypass <= stage1_bypass | hit;
                stage2_bank <= stage1_bank;
                stage2_keep <= stage1_keep;
                stage2_user <= stage1_user;
                stage2_last <= stage1_last;
                stage2_track <= stage1_track;
                stage2_stamp <= stage1_stamp;
            end

            capture_valid <= read_valid;
            capture_bank <= read_bank;
            capture_addr <= read_addr;
            cnt_word_read <= read_valid;
        end
    end

    // bypass data
    wire stage1_clk;
    wire stage2_clk;

    evb_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(bypass),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    evb_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage1_valid & (stage1_bypass | hit)),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_data <= header_data;
    end

    always @(posedge stage2_clk) begin
        stage2_data <= stage1_bypass ? stage1_data : hit_data;
    end

    // bank mux
    wire [63:0] word_data = stage2_bypass ? stage2_data : capture[64*stage2_bank +: 64];

    assign out_event_push = stage2_valid & stage2_event;
    assign out_strag_push = stage2_valid & ~stage2_event;
    assign out_word = {stage2_stamp, stage2_track, stage2_last, stage2_user, stage2_keep, word_data};

endmodule
