// Write steering: page state of the eight ports, bank writes and appends
//
// Words arrive one cycle after their grant, from the arbiter's stage
// register, and each port's ready bit counts that word as well as the one in
// the bank write register. A fragment takes its first page from the pool with
// its first word. When
// the fourth word of a page is not the last, the next page is taken at once
// and the full page's link entry is queued, so that no word ever needs two
// link writes. The last word sends the append one cycle later from
// registers, and the lookup's answer decides the last page's link entry and
// where the pages go (chain, orphan queue or free list). A straggler's pages
// go to the orphan queue, or to the free list if it was cancelled, and its
// append never reaches the lookup. An orphan or straggler of one page gets no
// link entry, because the orphan walk takes its word and beat counts from the
// orphan queue.
module evb_write_steer (
    input  wire        clk,
    input  wire        rst_n,

    // words from the arbiter
    input  wire        wr_valid,
    input  wire [2:0]  wr_port,
    input  wire [5:0]  wr_desc,
    input  wire [63:0] wr_data,
    input  wire [1:0]  wr_beats,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        wr_first,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        wr_last,
    input  wire        wr_straggler,
    input  wire        wr_cancel,
    output wire [7:0]  wr_port_ready,

    // append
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

    // page pool
    input  wire        pool_valid,
    input  wire [8:0]  pool_page,
    input  wire        pool_next_valid,
    input  wire [1:0]  pool_next_bank,
    output wire        pool_take,

    // room behind the steering: one, two or three entries left
    input  wire [3:0]  hold_half,
    input  wire [3:0]  hold_almost_full,
    input  wire [3:0]  hold_full,
    input  wire        link_third,
    input  wire        link_full,
    input  wire        link_almost_full,
    input  wire        splice_third,
    input  wire        splice_full,
    input  wire        splice_almost_full,
    input  wire        orphan_third,
    input  wire        orphan_full,
    input  wire        orphan_almost_full,

    // bank write, one cycle after the word
    output reg         bank_write_valid,
    output reg  [1:0]  bank_write_bank,
    output reg  [8:0]  bank_write_addr,
    output reg  [63:0] bank_write_data,

    // link table writes
    output wire        link_push,
    output wire [8:0]  link_page,
    output wire [15:0] link_data,

    // freed pages and orphans
    output wire        splice_push,
    output wire [8:0]  splice_first,
    output wire [8:0]  splice_last,
    output wire [9:0]  splice_pages,
    output wire        orphan_push,
    output wire [8:0]  orphan_first,
    output wire [8:0]  orphan_last,
    output wire [5:0]  orphan_pages,
    output wire [1:0]  orphan_words,
    output wire [1:0]  orphan_beats,

    output wire        cnt_word_written
);

    localparam KIND_CHAIN = 2'd0;
    localparam KIND_ORPHAN = 2'd1;

    // port state, flattened by port
    reg  [7:0]  has_page;
    wire [71:0] page;
    wire [15:0] word;
    wire [71:0] first;
    wire [47:0] count;
    wire [47:0] desc;

    // append stage
    reg        append_valid;
    reg        append_cancel;
    reg        append_straggler;
    reg [5:0]  append_desc;
    reg [63:0] append_select;
    reg [2:0]  append_port;
    reg [8:0]  append_first;
    reg [8:0]  append_last;
    reg [5:0]  append_pages;
    reg [1:0]  append_words;
    reg [1:0]  append_beats;
    reg        full_link_valid;
    reg [8:0]  full_link_page;
    reg [8:0]  full_link_next;

    // the word in hand
    wire       port_has_page = has_page[wr_port];
    wire [8:0] port_page = page[9*wr_port +: 9];
    wire [5:0] port_count = count[6*wr_port +: 6];
    wire [8:0] cur_page = port_has_page ? port_page : pool_page;
    wire [1:0] cur_word = port_has_page ? word[2*wr_port +: 2] : 2'd0;
    wire [8:0] cur_first = port_has_page ? first[9*wr_port +: 9] : pool_page;
    wire [5:0] cur_count = port_has_page ? port_count : 6'd1;
    wire [5:0] cur_desc = port_has_page ? desc[6*wr_port +: 6] : wr_desc;
    wire       data_word = wr_valid & ~wr_cancel;
    wire       next_page = data_word & ~wr_last & (cur_word == 2'd3);
    wire [1:0] hand_bank = cur_page[1:0] + cur_word;

    assign pool_take = data_word & (~port_has_page | next_page);

    // Readiness of each port for a word granted now, which arrives here next
    // cycle. Ahead of it are the word in hand and the writes that the
    // registers below push this cycle, so each queue must have room for all of
    // them. The word in hand is never from the same port.
    wire       hand_link = wr_valid & ~wr_cancel;
    wire       hand_end = wr_valid & (wr_cancel | wr_last);
    wire       now_link = full_link_valid | (append_valid & ~append_cancel);
    wire       now_splice = append_valid;
    wire       now_orphan = append_valid & ~append_cancel;

    wire       link_ok = (hand_link & now_link) ? ~link_third
                                                : ~link_full & ~(link_almost_full & (hand_link | now_link));
    wire       splice_ok = (hand_end & now_splice) ? ~splice_third
                                                   : ~splice_full & ~(splice_almost_full & (hand_end | now_splice));
    wire       orphan_ok = (hand_end & now_orphan) ? ~orphan_third
                                                   : ~orphan_full & ~(orphan_almost_full & (hand_end | now_orphan));
    wire       common_ok = link_ok & splice_ok & orphan_ok;

    // Pool page that a port without a page would get. Whether the word in
    // hand takes the head page is left open here, since it needs that port's
    // state: with a word in hand, two pages must be there and both banks must
    // have room.
    wire       pool_ok = wr_valid ? pool_next_valid : pool_valid;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : ready
            wire [1:0] own_bank = page[9*p +: 2] + word[2*p +: 2];
            wire [1:0] bank = has_page[p] ? own_bank : pool_page[1:0];
            wire [1:0] other_bank = has_page[p] ? own_bank : pool_next_bank;
            wire       queued = bank_write_valid & (bank_write_bank == bank);
            wire       in_hand = data_word & (hand_bank == bank);
            wire       hold_ok = (queued & in_hand) ? ~hold_half[bank]
                                                    : ~hold_full[bank] & ~((queued | in_hand) & hold_almost_full[bank]);
            wire       other_queued = bank_write_valid & (bank_write_bank == other_bank);
            wire       other_in_hand = data_word & (hand_bank == other_bank);
            wire       other_ok = (other_queued & other_in_hand) ? ~hold_half[other_bank]
                                                                 : ~hold_full[other_bank] &
                                                                   ~((other_queued | other_in_hand) & hold_almost_full[other_bank]);
            wire       needs_page = ~has_page[p] | (word[2*p +: 2] == 2'd3);

            assign wr_port_ready[p] = common_ok & hold_ok & (other_ok | ~wr_valid) & (pool_ok | ~needs_page);
        end
    endgenerate

    // port state update
    wire [8:0] next_state_page = next_page ? pool_page : cur_page;
    wire [1:0] next_state_word = next_page ? 2'd0 : cur_word + 2'd1;
    wire [5:0] next_state_count = next_page ? cur_count + 6'd1 : cur_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_page <= 8'd0;
        end else if (wr_valid) begin
            has_page[wr_port] <= ~(wr_cancel | wr_last);
        end
    end

    generate
        for (p = 0; p < 8; p = p + 1) begin : state
            reg [8:0] page_q;
            reg [1:0] word_q;
            reg [8:0] first_q;
            reg [5:0] count_q;
            reg [5:0] desc_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    page_q <= 9'd0;
                    word_q <= 2'd0;
                    first_q <= 9'd0;
                    count_q <= 6'd0;
                    desc_q <= 6'd0;
                end else if (data_word & ~wr_last & (wr_port == p)) begin
                    page_q <= next_state_page;
                    word_q <= next_state_word;
                    first_q <= cur_first;
                    count_q <= next_state_count;
                    desc_q <= cur_desc;
                end
            end

            assign page[9*p +: 9] = page_q;
            assign word[2*p +: 2] = word_q;
            assign first[9*p +: 9] = first_q;
            assign count[6*p +: 6] = count_q;
            assign desc[6*p +: 6] = desc_q;
        end
    endgenerate

    // bank write stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_valid <= 1'b0;
            bank_write_bank <= 2'd0;
            bank_write_addr <= 9'd0;
        end else begin
            bank_write_valid <= data_word;
            if (data_word) begin
                bank_write_bank <= hand_bank;
                bank_write_addr <= cur_page;
            end
        end
    end

    always @(posedge clk) begin
        if (data_word) begin
            bank_write_data <= wr_data;
        end
    end

    // append and link stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            append_valid <= 1'b0;
            append_cancel <= 1'b0;
            append_straggler <= 1'b0;
            append_desc <= 6'd0;
            append_select <= 64'd1;
            append_port <= 3'd0;
            append_first <= 9'd0;
            append_last <= 9'd0;
            append_pages <= 6'd0;
            append_words <= 2'd0;
            append_beats <= 2'd0;
            full_link_valid <= 1'b0;
            full_link_page <= 9'd0;
            full_link_next <= 9'd0;
        end else begin
            append_valid <= wr_valid & (wr_cancel | wr_last);
            full_link_valid <= next_page;
            if (wr_valid & (wr_cancel | wr_last)) begin
                append_straggler <= wr_straggler;
            end
            if (wr_valid & wr_cancel) begin
                append_cancel <= 1'b1;
                append_desc <= cur_desc;
                append_select <= 64'd1 << cur_desc;
                append_port <= wr_port;
                append_first <= cur_first;
                append_last <= cur_page;
                append_pages <= port_has_page ? port_count : 6'd0;
            end else if (wr_valid & wr_last) begin
                append_cancel <= 1'b0;
                append_desc <= cur_desc;
                append_select <= 64'd1 << cur_desc;
                append_port <= wr_port;
                append_first <= cur_first;
                append_last <= cur_page;
                append_pages <= cur_count;
                append_words <= cur_word;
                append_beats <= wr_beats;
            end
            if (next_page) begin
                full_link_page <= cur_page;
                full_link_next <= pool_page;
            end
        end
    end

    assign ap_valid = append_valid & ~append_straggler;
    assign ap_desc = append_desc;
    assign ap_select = append_select;
    assign ap_port = append_port;
    assign ap_first = append_first;
    assign ap_last = append_last;
    assign ap_pages = {4'd0, append_pages};
    assign ap_cancel = append_cancel;

    // the lookup's answer, for every fragment but a straggler, whose last
    // page gets an end entry with an unused next field
    wire       appended = append_valid & ~append_cancel;
    wire       answered = appended & ~append_straggler;
    wire [8:0] chain_next = (ap_kind == KIND_CHAIN && ap_head_valid) ? ap_head : 9'd0;
    wire       orphaned = appended & (append_straggler | (ap_kind == KIND_ORPHAN));
    wire       placed = orphaned & (append_pages == 6'd1);

    // at most one of the two link writes exists in a cycle
    assign link_push = full_link_valid | (appended & ~placed);
    assign link_page = full_link_valid ? full_link_page : append_last;
    assign link_data = full_link_valid ? {2'b00, 2'b11, 2'b11, 1'b0, full_link_next}
                                       : {2'b00, append_beats, append_words, 1'b1, chain_next};

    assign orphan_push = orphaned;
    assign orphan_first = append_first;
    assign orphan_last = append_last;
    assign orphan_pages = append_pages;
    assign orphan_words = append_words;
    assign orphan_beats = append_beats;

    assign splice_push = append_cancel ? (append_valid & (append_pages != 6'd0)) : (answered & ap_kind[1]);
    assign splice_first = append_first;
    assign splice_last = append_last;
    assign splice_pages = {4'd0, append_pages};

    assign cnt_word_written = bank_write_valid;

endmodule
