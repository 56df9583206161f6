// Release walk over page chains
//
// Chains queue two deep. The fetch side reads each page's link entry on
// port B as soon as the previous entry has come back and there is room for
// it, so the walk runs up to three pages ahead of the words. The word side
// issues one word read a cycle from the oldest fetched page, and hands the
// chain back for splicing once its last word has been issued. With HEADER
// set, every chain starts with a header slot, and a chain without pages is
// only a header. With KNOWN_TAIL set, a chain of one page comes with its word
// and beat counts and is placed among the fetched pages without a link read.
module evb_read_walk #(
    parameter PAYLOAD = 1,
    parameter HEADER = 0,
    parameter KNOWN_TAIL = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    // chains to walk
    input  wire               chain_valid,
    output wire               chain_ready,
    input  wire [8:0]         chain_head,
    input  wire [8:0]         chain_tail,
    input  wire [9:0]         chain_pages,
    input  wire [PAYLOAD-1:0] chain_payload,
    input  wire [1:0]         chain_words,
    input  wire [1:0]         chain_beats,

    // link reads
    output wire               fetch_request,
    output wire [8:0]         fetch_page,
    input  wire               fetch_grant,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]        fetch_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // next word
    output wire               word_valid,
    output wire               word_header,
    output wire [8:0]         word_page,
    output wire [1:0]         word_bank,
    output wire [7:0]         word_keep,
    output wire               word_user,
    output wire               word_last,
    output wire [PAYLOAD-1:0] word_payload,
    input  wire               word_issue,

    // walked chains
    output reg                done_valid,
    input  wire               done_ready,
    output reg                done_splice,
    output reg  [8:0]         done_head,
    output reg  [8:0]         done_tail,
    output reg  [9:0]         done_pages,
    output reg  [PAYLOAD-1:0] done_payload
);

    // chain queue
    reg               chain0_valid;
    reg [8:0]         chain0_head;
    reg [8:0]         chain0_tail;
    reg [9:0]         chain0_pages;
    reg [PAYLOAD-1:0] chain0_payload;
    reg [3:0]         chain0_count;
    reg               chain0_started;
    reg               chain0_header;
    reg               chain1_valid;
    reg [8:0]         chain1_head;
    reg [8:0]         chain1_tail;
    reg [9:0]         chain1_pages;
    reg [PAYLOAD-1:0] chain1_payload;
    reg [3:0]         chain1_count;
    reg               chain1_started;

    wire chain0_empty = (chain0_pages == 10'd0);
    wire chain1_empty = (chain1_pages == 10'd0);
    wire chain_push = chain_valid & ~chain1_valid;
    wire chain_pop;

    assign chain_ready = ~chain1_valid;

    // fetch side
    reg       fetch_active;
    reg       fetch_known;
    reg [8:0] fetch_addr;
    reg [8:0] fetch_tail;
    reg       issued_valid;
    reg [8:0] issued_page;
    reg       issued_last;
    reg       landing_valid;
    reg [8:0] landing_page;
    reg       landing_last;

    wire [2:0]  page_held;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] page_entries;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        follow = landing_valid & ~landing_last;
    wire [1:0]  page_count = {1'b0, page_held[0]} + {1'b0, page_held[1]} + {1'b0, page_held[2]};
    wire [2:0]  ahead = {1'b0, page_count} + {2'b0, issued_valid} + {2'b0, landing_valid};
    // A page is placed only while no link read is in flight, so the pages
    // keep their chain order.
    wire        single0 = (KNOWN_TAIL != 0) & (chain0_pages == 10'd1);
    wire        single1 = (KNOWN_TAIL != 0) & (chain1_pages == 10'd1);
    wire        quiet = ~issued_valid & ~landing_valid & (page_count < 2'd3);
    wire        start0 = ~fetch_active & chain0_valid & ~chain0_started & ~chain0_empty & (~single0 | quiet);
    wire        start1 = ~fetch_active & ~start0 & chain1_valid & ~chain1_started & ~chain1_empty
                         & (chain0_started | chain0_empty) & (~single1 | quiet);
    wire        place = (start0 & single0) | (start1 & single1);
    wire        fetch_start = (start0 | start1) & ~place;

    assign fetch_request = fetch_active & (fetch_known | follow) & (ahead < 3'd3);
    assign fetch_page = fetch_known ? fetch_addr : fetch_data[8:0];

    wire fetch_end = (fetch_page == fetch_tail);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_known <= 1'b0;
            fetch_addr <= 9'd0;
            fetch_tail <= 9'd0;
            issued_valid <= 1'b0;
            issued_page <= 9'd0;
            issued_last <= 1'b0;
            landing_valid <= 1'b0;
            landing_page <= 9'd0;
            landing_last <= 1'b0;
        end else begin
            issued_valid <= fetch_grant;
            if (fetch_grant) begin
                issued_page <= fetch_page;
                issued_last <= fetch_end;
            end
            landing_valid <= issued_valid;
            landing_page <= issued_page;
            landing_last <= issued_last;

            if (fetch_start) begin
                fetch_active <= 1'b1;
                fetch_known <= 1'b1;
                fetch_addr <= start0 ? chain0_head : chain1_head;
                fetch_tail <= start0 ? chain0_tail : chain1_tail;
            end else if (fetch_grant) begin
                fetch_known <= 1'b0;
                if (fetch_end) begin
                    fetch_active <= 1'b0;
                end
            end else if (follow) begin
                fetch_known <= 1'b1;
                fetch_addr <= fetch_data[8:0];
            end
        end
    end

    // fetched pages: page, words, beats, end of fragment, end of chain
    wire        page_pop;
    wire [8:0]  place_page = start0 ? chain0_head : chain1_head;
    wire [3:0]  place_count = start0 ? chain0_count : chain1_count;
    wire [14:0] page_head = page_entries[14:0];
    wire [8:0]  head_page = page_head[14:6];
    wire [1:0]  head_words = page_head[5:4];
    wire [1:0]  head_beats = page_head[3:2];
    wire        head_end = page_head[1];
    wire        head_last = page_head[0];

    evb_buffer_fifo #(
        .WIDTH(15),
        .DEPTH(3),
        .GATED(0)
    ) u_pages (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(landing_valid | place),
        .push_data(place ? {place_page, place_count, 2'b11}
                         : {landing_page, fetch_data[11:10], fetch_data[13:12], fetch_data[9], landing_last}),
        .pop(page_pop),
        .valid(page_held),
        .entries(page_entries)
    );

    // word side
    reg  [1:0] word_index;
    wire       header_slot = (HEADER != 0) & chain0_valid & ~chain0_header;
    wire       page_end = (word_index == head_words);
    wire       fragment_end = head_end & page_end;
    wire       chain_end = header_slot ? chain0_empty : (head_last & page_end);
    // The splice side's ready bit is not looked at here: it depends on the
    // cycle's appends, and the word issue would wait for them.
    wire       done_free = ~done_valid;
    wire       words_open = chain0_valid & (chain0_header | (HEADER == 0)) & page_held[0];

    assign word_valid = (header_slot | words_open) & (done_free | ~chain_end);
    assign word_header = header_slot;
    assign word_page = head_page;
    assign word_bank = head_page[1:0] + word_index;
    assign word_user = header_slot | fragment_end;
    assign word_last = chain_end;
    assign word_payload = chain0_payload;
    assign word_keep = (header_slot | ~fragment_end) ? 8'hFF :
                       (head_beats == 2'd0) ? 8'h03 :
                       (head_beats == 2'd1) ? 8'h0F :
                       (head_beats == 2'd2) ? 8'h3F : 8'hFF;

    assign page_pop = word_issue & ~header_slot & page_end;
    assign chain_pop = word_issue & chain_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
        end else if (word_issue & ~header_slot) begin
            word_index <= page_end ? 2'd0 : word_index + 2'd1;
        end
    end

    // chain queue update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain0_valid <= 1'b0;
            chain0_head <= 9'd0;
            chain0_tail <= 9'd0;
            chain0_pages <= 10'd0;
            chain0_payload <= {PAYLOAD{1'b0}};
            chain0_count <= 4'd0;
            chain0_started <= 1'b0;
            chain0_header <= 1'b0;
            chain1_valid <= 1'b0;
            chain1_head <= 9'd0;
            chain1_tail <= 9'd0;
            chain1_pages <= 10'd0;
            chain1_payload <= {PAYLOAD{1'b0}};
            chain1_count <= 4'd0;
            chain1_started <= 1'b0;
        end else if (chain_pop) begin
            chain0_valid <= chain1_valid | chain_push;
            chain0_header <= 1'b0;
            if (chain1_valid) begin
                chain0_head <= chain1_head;
                chain0_tail <= chain1_tail;
                chain0_pages <= chain1_pages;
                chain0_payload <= chain1_payload;
                chain0_count <= chain1_count;
                chain0_started <= chain1_started | start1;
            end else begin
                chain0_head <= chain_head;
                chain0_tail <= chain_tail;
                chain0_pages <= chain_pages;
                chain0_payload <= chain_payload;
                chain0_count <= {chain_words, chain_beats};
                chain0_started <= 1'b0;
            end
            chain1_valid <= 1'b0;
        end else begin
            if (start0) begin
                chain0_started <= 1'b1;
            end
            if (start1) begin
                chain1_started <= 1'b1;
            end
            if (word_issue & header_slot) begin
                chain0_header <= 1'b1;
            end
            if (chain_push & ~chain0_valid) begin
                chain0_valid <= 1'b1;
                chain0_head <= chain_head;
                chain0_tail <= chain_tail;
                chain0_pages <= chain_pages;
                chain0_payload <= chain_payload;
                chain0_count <= {chain_words, chain_beats};
                chain0_started <= 1'b0;
                chain0_header <= 1'b0;
            end else if (chain_push) begin
                chain1_valid <= 1'b1;
                chain1_head <= chain_head;
                chain1_tail <= chain_tail;
                chain1_pages <= chain_pages;
                chain1_payload <= chain_payload;
                chain1_count <= {chain_words, chain_beats};
                chain1_started <= 1'b0;
            end
        end
    end

    // finished chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_splice <= 1'b0;
            done_head <= 9'd0;
            done_tail <= 9'd0;
            done_pages <= 10'd0;
            done_payload <= {PAYLOAD{1'b0}};
        end else if (chain_pop) begin
            done_valid <= 1'b1;
            done_splice <= ~chain0_empty;
            done_head <= chain0_head;
            done_tail <= chain0_tail;
            done_pages <= chain0_pages;
            done_payload <= chain0_payload;
        end else if (done_ready) begin
            done_valid <= 1'b0;
        end
    end

endmodule
