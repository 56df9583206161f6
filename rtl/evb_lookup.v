// Event lookup. Each header (or abort) hashes its event number into the bucket
// table at L0, reads the bucket head's row at L2 and decides at L4, and no
// stage ever holds. A header that has to pass other events of its bucket
// moves to a walk register, which steps through the chain on spare cycles of
// the descriptor table. Inserts and bucket head changes are forwarded to every
// younger header, so a header that read the tables before a change still
// decides as if it had read after it. Descriptor state, the order list and
// the release sequencer sit beside the pipeline.
module evb_lookup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        hdr_valid,
    output wire        hdr_ready,
    input  wire [2:0]  hdr_port,
    input  wire [23:0] hdr_evn,

    input  wire [23:0] abort_evn,
    input  wire        abort_valid,
    output reg         abort_ready,

    output reg         route_valid,
    output reg  [2:0]  route_port,
    output reg  [1:0]  route_kind,
    output reg  [5:0]  route_desc,

    input  wire        ap_valid,
    input  wire [5:0]  ap_desc,
    input  wire [63:0] ap_select,
    input  wire [2:0]  ap_port,
    input  wire [8:0]  ap_first,
    input  wire [8:0]  ap_last,
    input  wire [9:0]  ap_pages,
    input  wire        ap_cancel,
    output wire [1:0]  ap_kind,
    output wire [8:0]  ap_head,
    output wire        ap_head_valid,

    output wire        rl_valid,
    input  wire        rl_ready,
    output wire [5:0]  rl_desc,
    output wire [23:0] rl_evn,
    output wire [7:0]  rl_mask,
    output wire [7:0]  rl_enable,
    output wire        rl_timeout,
    output wire [8:0]  rl_head,
    output wire [8:0]  rl_tail,
    output wire [9:0]  rl_pages,
    input  wire        rl_done,
    input  wire [5:0]  rl_done_desc,

    output reg         fc_valid,
    input  wire        fc_ready,
    output reg  [8:0]  fc_head,
    output reg  [8:0]  fc_tail,
    output reg  [9:0]  fc_pages,

    input  wire [7:0]  cfg_source_enable,
    input  wire [9:0]  cfg_timeout,
    input  wire [7:0]  port_drop,

    output reg         cnt_fragment_in,
    output wire        cnt_event_sent,
    output wire        cnt_event_timeout,
    output reg         cnt_abort,
    output reg         cnt_abort_late,
    output reg         cnt_drop,
    output reg         decision_valid,
    output reg  [15:0] decision_cycles,
    output reg  [6:0]  free_descriptors
);
    localparam [1:0] STATE_OPEN      = 2'd0;
    localparam [1:0] STATE_ABORTED   = 2'd1;
    localparam [1:0] STATE_RELEASING = 2'd2;

    localparam [1:0] ROUTE_BUFFER    = 2'd0;
    localparam [1:0] ROUTE_STRAGGLER = 2'd1;
    localparam [1:0] ROUTE_DROP      = 2'd2;
    localparam [1:0] ROUTE_RETRY     = 2'd3;

    localparam [1:0] WALK_READ       = 2'd0;
    localparam [1:0] WALK_WAIT       = 2'd1;
    localparam [1:0] WALK_CHECK      = 2'd2;
    localparam [1:0] WALK_DONE       = 2'd3;

    integer i;

    // descriptor state
    wire [63:0]  desc_valid;
    wire [127:0] desc_state;
    wire [63:0]  desc_chain_valid;
    wire [511:0] desc_mask;
    wire [255:0] desc_count;
    wire [575:0] desc_head;
    wire [575:0] desc_tail;
    wire [639:0] desc_pages;
    wire [511:0] desc_hash;
    wire [63:0]  desc_link_valid;
    wire [383:0] desc_link;
    wire [383:0] desc_order_link;
    wire [639:0] desc_arrival;
    wire [63:0]  desc_expired;
    wire [63:0]  desc_done;
    wire [63:0]  desc_held;

    reg  [63:0]  state_open;
    reg  [63:0]  state_aborted;
    reg  [63:0]  state_releasing;
    reg  [63:0]  count_zero;
    reg  [63:0]  count_full;

    always @* begin
        for (i = 0; i < 64; i = i + 1) begin
            state_open[i]      = desc_valid[i] && (desc_state[i * 2 +: 2] == STATE_OPEN);
            state_aborted[i]   = desc_valid[i] && (desc_state[i * 2 +: 2] == STATE_ABORTED);
            state_releasing[i] = desc_valid[i] && (desc_state[i * 2 +: 2] == STATE_RELEASING);
            count_zero[i]      = (desc_count[i * 4 +: 4] == 4'd0);
            count_full[i]      = (desc_count[i * 4 +: 4] == 4'd15);
        end
    end

    // tables
    reg  [255:0] bucket_valid;
    reg  [5:0]   bucket_data;
    reg  [23:0]  row_evn;
    wire         bucket_enable;
    wire [7:0]   bucket_addr;
    wire [15:0]  bucket_rdata;
    wire         desc_enable;
    wire         desc_write;
    wire [5:0]   desc_addr;
    wire [63:0]  desc_rdata;
    wire [9:0]   unused_bucket_bits = bucket_rdata[15:6];
    wire [39:0]  unused_row_bits    = desc_rdata[63:24];

    reg          bucket_write_valid;
    reg  [7:0]   bucket_write_hash;
    reg  [5:0]   bucket_write_head;
    reg  [2:0]   writeback_queued;
    reg  [17:0]  writeback_queue_desc;
    reg  [71:0]  writeback_queue_evn;
    wire         writeback_valid = writeback_queued[0];
    wire [5:0]   writeback_desc  = writeback_queue_desc[5:0];
    wire [23:0]  writeback_evn   = writeback_queue_evn[23:0];

    // pipeline stages, which never hold
    reg          l1_valid;
    reg          l1_abort;
    reg  [23:0]  l1_evn;
    reg  [2:0]   l1_port;
    reg  [7:0]   l1_hash;
    reg          l1_bucket_valid;
    reg          l1_head_valid;
    reg  [5:0]   l1_head;
    reg          l1_forced;
    reg  [5:0]   l1_forced_desc;
    reg          l1_forced_link_valid;

    reg          l2_valid;
    reg          l2_abort;
    reg  [23:0]  l2_evn;
    reg  [2:0]   l2_port;
    reg  [7:0]   l2_hash;
    reg          l2_bucket_valid;
    reg          l2_head_valid;
    reg  [5:0]   l2_head;
    reg          l2_forced;
    reg  [5:0]   l2_forced_desc;
    reg          l2_forced_link_valid;

    reg          l3_valid;
    reg          l3_abort;
    reg  [23:0]  l3_evn;
    reg  [2:0]   l3_port;
    reg  [7:0]   l3_hash;
    reg          l3_bucket_valid;
    reg  [5:0]   l3_head;
    reg          l3_forced;
    reg  [5:0]   l3_forced_desc;
    reg          l3_forced_link_valid;
    reg          l3_read;
    reg  [5:0]   l3_addr;
    reg          l3_addr_valid;
    reg          l3_link_valid;
    reg  [5:0]   l3_link;
    reg          l3_writeback_hit;
    reg          l3_writeback_match;
    reg          l3_walk_seen;

    reg          l4_valid;
    reg          l4_abort;
    reg  [23:0]  l4_evn;
    reg  [2:0]   l4_port;
    reg  [7:0]   l4_hash;
    reg          l4_bucket_valid;
    reg  [5:0]   l4_head;
    reg          l4_forced;
    reg  [5:0]   l4_forced_desc;
    reg          l4_forced_link_valid;
    reg          l4_read;
    reg  [5:0]   l4_addr;
    reg          l4_addr_valid;
    reg          l4_link_valid;
    reg  [5:0]   l4_link;
    reg          l4_writeback_hit;
    reg          l4_writeback_match;
    reg          l4_walk_seen;

    // walk register
    reg          walk_valid;
    reg          walk_abort;
    reg  [23:0]  walk_evn;
    reg  [2:0]   walk_port;
    reg  [7:0]   walk_hash;
    reg          walk_bucket_valid;
    reg  [5:0]   walk_head;
    reg  [1:0]   walk_phase;
    reg  [5:0]   walk_addr;
    reg          walk_addr_valid;
    reg          walk_link_valid;
    reg  [5:0]   walk_link;
    reg          walk_found;

    // abort register and grant
    reg          abort_full;
    reg          abort_busy;
    reg  [23:0]  abort_evn_held;
    reg          turn_abort;
    reg  [2:0]   starve_count;

    // allocation, free and commands
    reg          alloc_valid;
    reg  [5:0]   alloc_desc;
    reg          free_pick_valid;
    reg  [5:0]   free_pick;
    reg  [63:0]  free_pick_select;
    reg          free_ready;
    reg  [5:0]   free_desc;
    reg          free_link_valid;
    reg  [5:0]   free_link;
    reg  [7:0]   free_hash;
    reg          free_at_head;
    reg  [63:0]  free_predecessor;
    reg          fc_load;
    reg  [5:0]   fc_desc;
    reg  [2:0]   drop_backlog;
    reg          current_generation;
    reg          generation_used;
    reg          draining;
    reg  [2:0]   drain_count;
    reg          drain_walk;

    // order list and sequencer
    wire         order_head_valid;
    wire [5:0]   order_head;
    wire         order_walk_busy;
    wire         order_hold;
    wire         order_read_request;
    wire [5:0]   order_read_addr;
    wire         order_link_write_a;
    wire [5:0]   order_link_index_a;
    wire [5:0]   order_link_value_a;
    wire         order_link_write_b;
    wire [5:0]   order_link_index_b;
    wire [5:0]   order_link_value_b;
    wire         seq_read_request;
    wire [5:0]   seq_read_addr;
    wire         frontier_valid;
    wire [23:0]  frontier;
    wire         seq_remove;
    wire         seq_mark_releasing;
    wire         seq_mark_retired;
    wire [5:0]   seq_action_desc;
    wire         scan_expire;
    wire [5:0]   scan_desc;
    wire [9:0]   tick_time;

    // L4 row compare
    wire         row_match      = l4_writeback_hit ? l4_writeback_match : (row_evn == l4_evn);
    wire         l4_row_hit     = l4_read && row_match && l4_addr_valid;
    wire         l4_need_walk   = !l4_forced && l4_read && !row_match && l4_link_valid;
    wire         l4_same_bucket = walk_valid && (walk_hash == l4_hash);
    wire         l4_blocked     = l4_walk_seen || (walk_valid && (l4_same_bucket || l4_need_walk));
    wire         l4_to_walk     = l4_valid && !walk_valid && !l4_walk_seen && l4_need_walk;

    // The walk register decides in a cycle without a header in L4, so both
    // share one decision.
    wire         walk_done        = walk_valid && (walk_phase == WALK_DONE);
    wire         walk_decide      = walk_done && !l4_valid;
    wire         decide           = (l4_valid && !l4_to_walk) || walk_decide;
    wire         blocked          = l4_valid && l4_blocked;

    wire         dec_abort        = l4_valid ? l4_abort : walk_abort;
    wire [23:0]  dec_evn          = l4_valid ? l4_evn : walk_evn;
    wire [2:0]   dec_port         = l4_valid ? l4_port : walk_port;
    wire [7:0]   dec_hash         = l4_valid ? l4_hash : walk_hash;
    wire         dec_bucket_valid = l4_valid ? l4_bucket_valid : walk_bucket_valid;
    wire [5:0]   dec_head         = l4_valid ? l4_head : walk_head;
    wire         dec_forced       = l4_valid && l4_forced;
    wire [5:0]   row_desc         = l4_valid ? l4_addr : walk_addr;
    wire         row_hit          = l4_valid ? l4_row_hit : walk_found;
    wire         hit              = dec_forced || row_hit;
    wire [5:0]   hit_desc         = dec_forced ? l4_forced_desc : row_desc;

    // The sequencer's release of a descriptor counts as releasing at once
    wire         hit_marked     = seq_mark_releasing && (seq_action_desc == hit_desc);
    wire         hit_open       = (dec_forced ? state_open[l4_forced_desc] : state_open[row_desc]) && !hit_marked;
    wire         hit_aborted    = dec_forced ? state_aborted[l4_forced_desc] : state_aborted[row_desc];
    wire         hit_releasing  = (dec_forced ? state_releasing[l4_forced_desc] : state_releasing[row_desc]) ||
                                  hit_marked;
    wire         hit_full       = dec_forced ? count_full[l4_forced_desc] : count_full[row_desc];

    // Serial compares, a after b when (a - b) mod 2^24 is in 1..2^23-1. A
    // release in this cycle moves the frontier to the row being read, so it
    // counts already. While the frontier is unset every event is after it.
    wire         after_removed;
    wire         after_set_frontier;

    evb_serial_after u_after_removed (
        .a    (dec_evn),
        .b    (row_evn),
        .after(after_removed)
    );

    evb_serial_after u_after_frontier (
        .a    (dec_evn),
        .b    (frontier),
        .after(after_set_frontier)
    );

    wire         after_frontier    = seq_remove ? after_removed : (!frontier_valid || after_set_frontier);

    wire         fc_idle           = !fc_load && !fc_valid;
    wire         writeback_go;
    wire         insert_ok         = alloc_valid;

    wire         absent            = !hit;
    wire         new_event         = absent && after_frontier;
    wire         buffer_hit        = hit && hit_open && !hit_full;
    wire         want_straggler    = (hit && hit_releasing) || (absent && !after_frontier);
    wire         drop_hit          = hit && hit_aborted;

    wire         header_decide     = decide && !dec_abort;
    wire         abort_decide      = decide && dec_abort;
    wire         insert_now        = decide && !blocked && new_event && insert_ok;
    wire         count_up_now      = header_decide && !blocked && buffer_hit;
    wire         abort_open        = hit && hit_open;
    wire         abort_retry       = blocked || (abort_open && !fc_idle) || (new_event && !insert_ok);
    wire         abort_mark_now    = abort_decide && !blocked && abort_open && fc_idle;
    wire         abort_late        = !blocked && ((hit && hit_releasing) || (absent && !after_frontier));

    reg  [1:0]   header_route;
    always @* begin
        if (blocked)
            header_route = ROUTE_RETRY;
        else if (buffer_hit || (new_event && insert_ok))
            header_route = ROUTE_BUFFER;
        else if (want_straggler)
            header_route = ROUTE_STRAGGLER;
        else if (drop_hit)
            header_route = ROUTE_DROP;
        else
            header_route = ROUTE_RETRY;
    end

    // Free and unlink. The picked descriptor's link, hash and predecessor are
    // registered first, and it is freed from those in the next cycle, so the
    // search over every link never reaches the forwarding. An insert takes
    // the link write path first.
    reg  [63:0]  predecessor;
    wire [63:0]  free_candidate  = desc_valid & desc_done & count_zero;
    wire         free_fire       = free_ready && !insert_now;
    wire         head_unlink     = free_fire && free_at_head;

    always @* begin
        for (i = 0; i < 64; i = i + 1)
            predecessor[i] = desc_valid[i] && desc_link_valid[i] && (desc_link[i * 6 +: 6] == free_pick) &&
                             !free_pick_select[i];
    end

    // bucket head changes, forwarded to every stage with the same hash
    wire [7:0]   change_hash         = insert_now ? dec_hash : free_hash;
    wire         change_bucket_valid = insert_now || free_link_valid;
    wire [5:0]   change_head         = insert_now ? alloc_desc : free_link;

    // bucket link writes: the new entry at insert, the predecessor at unlink
    wire         link_write_valid = insert_now ? dec_bucket_valid : free_link_valid;
    wire [5:0]   link_write       = insert_now ? dec_head : free_link;

    // L0 grant, alternating between headers and aborts. Nothing is granted
    // while an order walk is open, so that the walk gets the table port at
    // two cycles a step.
    // Nothing is granted either while the walk register waits for a gap in L4.
    wire         walk_waiting   = walk_done && l4_valid;
    wire         starve_guard   = (starve_count == 3'd7);
    wire         abort_eligible = abort_full && !abort_busy;
    wire         abort_first    = abort_eligible && (turn_abort || !hdr_valid);
    wire         can_grant      = !bucket_write_valid && !starve_guard && !order_walk_busy && !walk_waiting;
    wire         grant_header   = can_grant && hdr_valid && !abort_first;
    wire         grant_abort    = can_grant && abort_first;
    wire         grant          = grant_header || grant_abort;
    wire [23:0]  l0_evn         = abort_first ? abort_evn_held : hdr_evn;
    wire [7:0]   l0_hash        = l0_evn[23:16] ^ l0_evn[15:8] ^ l0_evn[7:0];

    assign hdr_ready = can_grant && !(abort_eligible && turn_abort);

    // Descriptor table port: the L2 read first, then the write-back, the
    // sequencer, the bucket walk and the order walk. The write-back goes
    // before every other spare-cycle client, so only an L2 read can meet a
    // waiting entry. A header that finds a walk open for its bucket will be
    // turned away, so it leaves the port to the walk.
    wire         l2_walk_seen      = walk_valid && (walk_hash == l2_hash);
    wire         l2_read           = l2_valid && l2_bucket_valid && !l2_forced && !l2_walk_seen;
    wire [5:0]   l2_addr           = l2_head_valid ? l2_head : bucket_data;
    wire         walk_read_request = walk_valid && (walk_phase == WALK_READ);
    wire         spare_request     = writeback_valid || seq_read_request || walk_read_request || order_read_request;
    wire         seq_go            = seq_read_request && !l2_read && !writeback_valid;
    wire         walk_go           = walk_read_request && !l2_read && !writeback_valid && !seq_read_request;
    wire         order_go          = order_read_request && !l2_read && !writeback_valid && !seq_read_request &&
                                     !walk_read_request;

    assign writeback_go = writeback_valid && !l2_read;
    assign desc_enable  = l2_read || spare_request;
    assign desc_write   = writeback_go;
    assign desc_addr    = l2_read ? l2_addr :
                          writeback_valid ? writeback_desc :
                          seq_read_request ? seq_read_addr :
                          walk_read_request ? walk_addr : order_read_addr;

    // A client waiting for the port counts up. Every eighth cycle of waiting
    // L0 grants nothing, which opens a gap in L2 two cycles later.
    wire         starve_wait = spare_request && l2_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            starve_count <= 3'd0;
        else if (starve_wait)
            starve_count <= starve_count + 3'd1;
        else
            starve_count <= 3'd0;
    end

    // Bucket link and valid bit of the row being read, for the L2 read and
    // the walk step, as they will be after this cycle's free
    wire         read_link_valid = desc_link_valid[desc_addr];
    wire [5:0]   read_link       = desc_link[desc_addr * 6 +: 6];
    wire         read_desc_valid = desc_valid[desc_addr] && !(free_fire && (free_desc == desc_addr));

    // A bucket write takes the port in the cycle after it is set, and no
    // header is granted in that cycle.
    assign bucket_enable = grant || bucket_write_valid;
    assign bucket_addr   = bucket_write_valid ? bucket_write_hash : l0_hash;

    evb_sram_256x16 u_bucket_table (
        .clk   (clk),
        .enable(bucket_enable),
        .write (bucket_write_valid),
        .addr  (bucket_addr),
        .wdata ({10'd0, bucket_write_head}),
        .rdata (bucket_rdata)
    );

    evb_sram_64x64 u_desc_table (
        .clk   (clk),
        .enable(desc_enable),
        .write (desc_write),
        .addr  (desc_addr),
        .wdata ({40'd0, writeback_evn}),
        .rdata (desc_rdata)
    );

    // macro outputs, captured every cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket_data <= 6'd0;
            row_evn     <= 24'd0;
        end else begin
            bucket_data <= bucket_rdata[5:0];
            row_evn     <= desc_rdata[23:0];
        end
    end

    // forwarding into each stage
    wire         head_change  = insert_now || head_unlink;
    wire         l0_change    = head_change && (insert_now ? (l0_hash == dec_hash) : (l0_hash == free_hash));
    wire         l1_change    = head_change && (insert_now ? (l1_hash == dec_hash) : (l1_hash == free_hash));
    wire         l2_change    = head_change && (insert_now ? (l2_hash == dec_hash) : (l2_hash == free_hash));
    wire         l3_change    = head_change && (insert_now ? (l3_hash == dec_hash) : (l3_hash == free_hash));
    wire         l4_change    = head_unlink && (l4_hash == free_hash);
    wire         walk_change  = head_change && (insert_now ? (walk_hash == dec_hash) : (walk_hash == free_hash));
    wire         l0_forward   = insert_now && (l0_evn == dec_evn);
    wire         l1_forward   = insert_now && (l1_evn == dec_evn);
    wire         l2_forward   = insert_now && (l2_evn == dec_evn);
    wire         l3_forward   = insert_now && (l3_evn == dec_evn);

    // L1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_valid             <= 1'b0;
            l1_abort             <= 1'b0;
            l1_evn               <= 24'd0;
            l1_port              <= 3'd0;
            l1_hash              <= 8'd0;
            l1_bucket_valid      <= 1'b0;
            l1_head_valid        <= 1'b0;
            l1_head              <= 6'd0;
            l1_forced            <= 1'b0;
            l1_forced_desc       <= 6'd0;
            l1_forced_link_valid <= 1'b0;
        end else begin
            l1_valid             <= grant;
            l1_abort             <= abort_first;
            l1_evn               <= l0_evn;
            l1_port              <= hdr_port;
            l1_hash              <= l0_hash;
            l1_bucket_valid      <= l0_change ? change_bucket_valid : bucket_valid[l0_hash];
            l1_head_valid        <= l0_change;
            l1_head              <= change_head;
            l1_forced            <= l0_forward;
            l1_forced_desc       <= alloc_desc;
            l1_forced_link_valid <= link_write_valid;
        end
    end

    // L2: the bucket head comes from the capture flops unless a change came
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l2_valid             <= 1'b0;
            l2_abort             <= 1'b0;
            l2_evn               <= 24'd0;
            l2_port              <= 3'd0;
            l2_hash              <= 8'd0;
            l2_bucket_valid      <= 1'b0;
            l2_head_valid        <= 1'b0;
            l2_head              <= 6'd0;
            l2_forced            <= 1'b0;
            l2_forced_desc       <= 6'd0;
            l2_forced_link_valid <= 1'b0;
        end else begin
            l2_valid             <= l1_valid;
            l2_abort             <= l1_abort;
            l2_evn               <= l1_evn;
            l2_port              <= l1_port;
            l2_hash              <= l1_hash;
            l2_bucket_valid      <= l1_change ? change_bucket_valid : l1_bucket_valid;
            l2_head_valid        <= l1_change || l1_head_valid;
            l2_head              <= l1_change ? change_head : l1_head;
            l2_forced            <= l1_forward || l1_forced;
            l2_forced_desc       <= l1_forward ? alloc_desc : l1_forced_desc;
            l2_forced_link_valid <= l1_forward ? link_write_valid : l1_forced_link_valid;
        end
    end

    // L3: row read issued in L2, with a waiting write-back row forwarded
    wire [2:0]   writeback_hits;
    wire [2:0]   writeback_matches;

    genvar w;
    generate
        for (w = 0; w < 3; w = w + 1) begin : g_writeback_forward
            assign writeback_hits[w]    = writeback_queued[w] && (writeback_queue_desc[w * 6 +: 6] == l2_addr);
            assign writeback_matches[w] = (writeback_queue_evn[w * 24 +: 24] == l2_evn);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l3_valid             <= 1'b0;
            l3_abort             <= 1'b0;
            l3_evn               <= 24'd0;
            l3_port              <= 3'd0;
            l3_hash              <= 8'd0;
            l3_bucket_valid      <= 1'b0;
            l3_head              <= 6'd0;
            l3_forced            <= 1'b0;
            l3_forced_desc       <= 6'd0;
            l3_forced_link_valid <= 1'b0;
            l3_read              <= 1'b0;
            l3_addr              <= 6'd0;
            l3_addr_valid        <= 1'b0;
            l3_link_valid        <= 1'b0;
            l3_link              <= 6'd0;
            l3_writeback_hit     <= 1'b0;
            l3_writeback_match   <= 1'b0;
            l3_walk_seen         <= 1'b0;
        end else begin
            l3_valid             <= l2_valid;
            l3_abort             <= l2_abort;
            l3_evn               <= l2_evn;
            l3_port              <= l2_port;
            l3_hash              <= l2_hash;
            l3_bucket_valid      <= l2_change ? change_bucket_valid : l2_bucket_valid;
            l3_head              <= l2_change ? change_head : l2_addr;
            l3_forced            <= l2_forward || l2_forced;
            l3_forced_desc       <= l2_forward ? alloc_desc : l2_forced_desc;
            l3_forced_link_valid <= l2_forward ? link_write_valid : l2_forced_link_valid;
            l3_read              <= l2_read;
            l3_addr              <= l2_addr;
            l3_addr_valid        <= read_desc_valid;
            l3_link_valid        <= read_link_valid;
            l3_link              <= read_link;
            l3_writeback_hit     <= |writeback_hits;
            l3_writeback_match   <= |(writeback_hits & writeback_matches);
            l3_walk_seen         <= l2_walk_seen;
        end
    end

    // L4
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l4_valid             <= 1'b0;
            l4_abort             <= 1'b0;
            l4_evn               <= 24'd0;
            l4_port              <= 3'd0;
            l4_hash              <= 8'd0;
            l4_bucket_valid      <= 1'b0;
            l4_head              <= 6'd0;
            l4_forced            <= 1'b0;
            l4_forced_desc       <= 6'd0;
            l4_forced_link_valid <= 1'b0;
            l4_read              <= 1'b0;
            l4_addr              <= 6'd0;
            l4_addr_valid        <= 1'b0;
            l4_link_valid        <= 1'b0;
            l4_link              <= 6'd0;
            l4_writeback_hit     <= 1'b0;
            l4_writeback_match   <= 1'b0;
            l4_walk_seen         <= 1'b0;
        end else begin
            l4_valid             <= l3_valid;
            l4_abort             <= l3_abort;
            l4_evn               <= l3_evn;
            l4_port              <= l3_port;
            l4_hash              <= l3_hash;
            l4_bucket_valid      <= l3_change ? change_bucket_valid : l3_bucket_valid;
            l4_head              <= l3_change ? change_head : l3_head;
            l4_forced            <= l3_forward || l3_forced;
            l4_forced_desc       <= l3_forward ? alloc_desc : l3_forced_desc;
            l4_forced_link_valid <= l3_forward ? link_write_valid : l3_forced_link_valid;
            l4_read              <= l3_read;
            l4_addr              <= l3_addr;
            l4_addr_valid        <= l3_addr_valid && !(free_fire && (free_desc == l3_addr));
            l4_link_valid        <= l3_link_valid;
            l4_link              <= l3_link;
            l4_writeback_hit     <= l3_writeback_hit;
            l4_writeback_match   <= l3_writeback_match;
            l4_walk_seen         <= l3_walk_seen;
        end
    end

    // Walk register. A header whose bucket holds other events ahead of its
    // own steps through the chain here, one row read on a spare cycle of the
    // port at a time. Its row is compared two cycles after the read, and a
    // hit is dropped if the descriptor is freed meanwhile.
    wire         walk_row_match = (row_evn == walk_evn);
    wire         walk_freed     = free_fire && (free_desc == walk_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_valid        <= 1'b0;
            walk_abort        <= 1'b0;
            walk_evn          <= 24'd0;
            walk_port         <= 3'd0;
            walk_hash         <= 8'd0;
            walk_bucket_valid <= 1'b0;
            walk_head         <= 6'd0;
            walk_phase        <= WALK_READ;
            walk_addr         <= 6'd0;
            walk_addr_valid   <= 1'b0;
            walk_link_valid   <= 1'b0;
            walk_link         <= 6'd0;
            walk_found        <= 1'b0;
        end else if (l4_to_walk) begin
            walk_valid        <= 1'b1;
            walk_abort        <= l4_abort;
            walk_evn          <= l4_evn;
            walk_port         <= l4_port;
            walk_hash         <= l4_hash;
            walk_bucket_valid <= l4_change ? change_bucket_valid : l4_bucket_valid;
            walk_head         <= l4_change ? change_head : l4_head;
            walk_phase        <= WALK_READ;
            walk_addr         <= l4_link;
            walk_found        <= 1'b0;
        end else begin
            if (walk_decide)
                walk_valid <= 1'b0;
            if (walk_change) begin
                walk_bucket_valid <= change_bucket_valid;
                walk_head         <= change_head;
            end
            case (walk_phase)
                WALK_READ: begin
                    if (walk_go) begin
                        walk_phase      <= WALK_WAIT;
                        walk_addr_valid <= read_desc_valid;
                        walk_link_valid <= read_link_valid;
                        walk_link       <= read_link;
                    end
                end
                WALK_WAIT: begin
                    walk_phase      <= WALK_CHECK;
                    walk_addr_valid <= walk_addr_valid && !walk_freed;
                end
                WALK_CHECK: begin
                    if (!walk_row_match && walk_link_valid) begin
                        walk_phase <= WALK_READ;
                        walk_addr  <= walk_link;
                    end else begin
                        walk_phase <= WALK_DONE;
                        walk_found <= walk_row_match && walk_addr_valid && !walk_freed;
                    end
                end
                default: begin
                    if (walk_freed)
                        walk_found <= 1'b0;
                end
            endcase
        end
    end

    // route
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_valid <= 1'b0;
            route_port  <= 3'd0;
            route_kind  <= ROUTE_BUFFER;
            route_desc  <= 6'd0;
        end else begin
            route_valid <= header_decide;
            route_port  <= dec_port;
            route_kind  <= header_route;
            route_desc  <= hit ? hit_desc : alloc_desc;
        end
    end

    // bucket valid bits and bucket write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket_valid       <= 256'd0;
            bucket_write_valid <= 1'b0;
            bucket_write_hash  <= 8'd0;
            bucket_write_head  <= 6'd0;
        end else begin
            if (insert_now)
                bucket_valid[dec_hash] <= 1'b1;
            if (head_unlink && !free_link_valid)
                bucket_valid[free_hash] <= 1'b0;

            bucket_write_valid <= insert_now || (head_unlink && free_link_valid);
            bucket_write_hash  <= change_hash;
            bucket_write_head  <= change_head;
        end
    end

    // Row write-back queue, oldest in entry 0. An insert's bucket write keeps
    // L0 from granting in the next cycle, so L2 is empty three cycles after
    // each insert and the oldest row goes then at the latest. At most the
    // rows of the last three inserts wait, and no insert is turned away.
    // The first free entry takes the decided row in every cycle and only its
    // queued bit follows the insert, to keep the insert's fanout small.
    wire [2:0]   writeback_kept = writeback_go ? {1'b0, writeback_queued[2:1]} : writeback_queued;
    wire [2:0]   writeback_slot = ~writeback_kept & {writeback_kept[1:0], 1'b1};
    wire [2:0]   writeback_load = {3{insert_now}} & writeback_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            writeback_queued <= 3'd0;
        else
            writeback_queued <= writeback_kept | writeback_load;
    end

    generate
        for (w = 0; w < 3; w = w + 1) begin : g_writeback
            if (w < 2) begin : g_shift
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        writeback_queue_desc[w * 6 +: 6]  <= 6'd0;
                        writeback_queue_evn[w * 24 +: 24] <= 24'd0;
                    end else if (writeback_slot[w]) begin
                        writeback_queue_desc[w * 6 +: 6]  <= alloc_desc;
                        writeback_queue_evn[w * 24 +: 24] <= dec_evn;
                    end else if (writeback_go) begin
                        writeback_queue_desc[w * 6 +: 6]  <= writeback_queue_desc[w * 6 + 6 +: 6];
                        writeback_queue_evn[w * 24 +: 24] <= writeback_queue_evn[w * 24 + 24 +: 24];
                    end
                end
            end else begin : g_last
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        writeback_queue_desc[w * 6 +: 6]  <= 6'd0;
                        writeback_queue_evn[w * 24 +: 24] <= 24'd0;
                    end else if (writeback_slot[w]) begin
                        writeback_queue_desc[w * 6 +: 6]  <= alloc_desc;
                        writeback_queue_evn[w * 24 +: 24] <= dec_evn;
                    end
                end
            end
        end
    endgenerate

    // abort register
    wire abort_leaves = abort_decide && !abort_retry;
    wire abort_accept = abort_valid && abort_ready;
    wire abort_full_next = (abort_full && !abort_leaves) || abort_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_full     <= 1'b0;
            abort_busy     <= 1'b0;
            abort_evn_held <= 24'd0;
            abort_ready    <= 1'b0;
            turn_abort     <= 1'b0;
        end else begin
            abort_full  <= abort_full_next;
            abort_ready <= !abort_full_next;
            if (abort_accept)
                abort_evn_held <= abort_evn;
            if (grant_abort)
                abort_busy <= 1'b1;
            else if (abort_decide)
                abort_busy <= 1'b0;
            if (grant_header)
                turn_abort <= 1'b1;
            else if (grant_abort)
                turn_abort <= 1'b0;
        end
    end

    // allocation: a free descriptor is picked one cycle ahead, the lowest
    // free one, and the one to free next likewise
    reg  [63:0] pool;
    wire        pool_valid;
    wire [5:0]  pool_desc;
    always @* begin
        pool       = ~desc_valid & ~desc_held;
        pool[alloc_desc] = pool[alloc_desc] & !alloc_valid;
    end

    evb_first_set u_pool_pick (
        .bits (pool),
        .found(pool_valid),
        .index(pool_desc)
    );

    // The descriptor waiting to be freed is left out of the pick, so that the
    // next one is picked while it is freed.
    reg  [63:0] free_choice;
    always @* begin
        free_choice            = free_candidate;
        free_choice[free_desc] = free_candidate[free_desc] & !free_ready;
    end

    wire        candidate_valid;
    wire [5:0]  candidate_desc;

    evb_first_set u_free_pick (
        .bits (free_choice),
        .found(candidate_valid),
        .index(candidate_desc)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_valid     <= 1'b0;
            alloc_desc      <= 6'd0;
            free_pick_valid  <= 1'b0;
            free_pick        <= 6'd0;
            free_pick_select <= 64'd1;
        end else begin
            if (!alloc_valid || insert_now) begin
                alloc_valid <= pool_valid;
                alloc_desc  <= pool_desc;
            end
            free_pick_valid  <= candidate_valid;
            free_pick        <= candidate_desc;
            free_pick_select <= 64'd1 << candidate_desc;
        end
    end

    // picked descriptor's fields
    // The 64-way select by the picked index ran across the descriptor array
    // (the worst path of run flow-38 after global routing), so it is an AND-OR over a
    // one-hot copy of the pick, as the timeout scanner's visit.
    reg         pick_candidate;
    reg         pick_link_valid;
    reg  [5:0]  pick_link;
    reg  [7:0]  pick_hash;

    integer f;
    always @* begin
        pick_candidate  = 1'b0;
        pick_link_valid = 1'b0;
        pick_link       = 6'd0;
        pick_hash       = 8'd0;
        for (f = 0; f < 64; f = f + 1) begin
            pick_candidate  = pick_candidate | (free_candidate[f] & free_pick_select[f]);
            pick_link_valid = pick_link_valid | (desc_link_valid[f] & free_pick_select[f]);
            pick_link       = pick_link | (desc_link[f * 6 +: 6] & {6{free_pick_select[f]}});
            pick_hash       = pick_hash | (desc_hash[f * 8 +: 8] & {8{free_pick_select[f]}});
        end
    end

    // Free preparation. A done descriptor is never counted up again, so it
    // stays a candidate until its own free, and only the links can change
    // before the next cycle. A free in this cycle may rewrite the picked
    // descriptor's link or its predecessor, so nothing is prepared while one
    // fires. An insert that links its new descriptor to the picked one gives
    // it a predecessor, so that preparation is dropped and the pick retried.
    wire insert_links_pick = insert_now && dec_bucket_valid && (dec_head == free_pick);
    wire free_prepare      = free_pick_valid && pick_candidate && !free_fire && !insert_links_pick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_ready       <= 1'b0;
            free_desc        <= 6'd0;
            free_link_valid  <= 1'b0;
            free_link        <= 6'd0;
            free_hash        <= 8'd0;
            free_at_head     <= 1'b0;
            free_predecessor <= 64'd0;
        end else begin
            free_ready       <= free_prepare;
            free_desc        <= free_pick;
            free_link_valid  <= pick_link_valid;
            free_link        <= pick_link;
            free_hash        <= pick_hash;
            free_at_head     <= (predecessor == 64'd0);
            free_predecessor <= predecessor;
        end
    end

    // Freed descriptors are held in two generations. Frees join the current
    // one. When it is closed, the walk register and every header then in
    // L0 to L4 must leave before its descriptors can be picked again. The
    // count covers the pipeline, and a walk entered from it is waited for.
    wire release_held = draining && (drain_count == 3'd0) && !drain_walk;
    wire close_generation = !draining && generation_used;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_generation <= 1'b0;
            generation_used    <= 1'b0;
            draining           <= 1'b0;
            drain_count        <= 3'd0;
            drain_walk         <= 1'b0;
        end else if (close_generation) begin
            current_generation <= !current_generation;
            generation_used    <= 1'b0;
            draining           <= 1'b1;
            drain_count        <= 3'd5;
            drain_walk         <= (walk_valid && !walk_decide) || l4_to_walk;
        end else begin
            if (free_fire)
                generation_used <= 1'b1;
            if (drain_count != 3'd0)
                drain_count <= drain_count - 3'd1;
            drain_walk <= (drain_walk && !walk_decide) || (l4_to_walk && (drain_count != 3'd0));
            if (release_held)
                draining <= 1'b0;
        end
    end

    // chain read for the free-chain and release commands, the free-chain first
    wire [5:0] seq_chain_addr;
    wire [5:0] chain_desc       = fc_load ? fc_desc : seq_chain_addr;
    wire       chain_valid_read = desc_chain_valid[chain_desc];
    wire [7:0] chain_mask_read  = chain_valid_read ? desc_mask[chain_desc * 8 +: 8] : 8'd0;
    wire [8:0] chain_head_read  = desc_head[chain_desc * 9 +: 9];
    wire [8:0] chain_tail_read  = desc_tail[chain_desc * 9 +: 9];
    wire [9:0] chain_pages_read = chain_valid_read ? desc_pages[chain_desc * 10 +: 10] : 10'd0;

    // free-chain command for an aborted event, loaded after its last chain append
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fc_load  <= 1'b0;
            fc_desc  <= 6'd0;
            fc_valid <= 1'b0;
            fc_head  <= 9'd0;
            fc_tail  <= 9'd0;
            fc_pages <= 10'd0;
        end else begin
            fc_load <= abort_mark_now;
            if (abort_mark_now)
                fc_desc <= hit_desc;
            if (fc_load && chain_valid_read) begin
                fc_valid <= 1'b1;
                fc_head  <= chain_head_read;
                fc_tail  <= chain_tail_read;
                fc_pages <= chain_pages_read;
            end else if (fc_ready) begin
                fc_valid <= 1'b0;
            end
        end
    end

    // append port, and the chain values it writes
    // The descriptor is picked by the steering's one-hot register, so that no
    // decoder of ap_desc has to reach all 64 entries ahead of the page add.
    reg  [1:0] append_state;
    reg        append_chain_valid;
    reg  [7:0] append_mask_old;
    reg  [9:0] append_pages_old;
    reg  [8:0] append_head;
    integer    pick;

    always @* begin
        append_state       = 2'd0;
        append_chain_valid = 1'b0;
        append_mask_old    = 8'd0;
        append_pages_old   = 10'd0;
        append_head        = 9'd0;
        for (pick = 0; pick < 64; pick = pick + 1) begin
            append_state       = append_state | (desc_state[pick * 2 +: 2] & {2{ap_select[pick]}});
            append_chain_valid = append_chain_valid | (desc_chain_valid[pick] & ap_select[pick]);
            append_mask_old    = append_mask_old |
                                 (desc_mask[pick * 8 +: 8] & {8{ap_select[pick] & desc_chain_valid[pick]}});
            append_pages_old   = append_pages_old |
                                 (desc_pages[pick * 10 +: 10] & {10{ap_select[pick] & desc_chain_valid[pick]}});
            append_head        = append_head | (desc_head[pick * 9 +: 9] & {9{ap_select[pick]}});
        end
    end

    wire       append_chain = ap_valid && !ap_cancel && (append_state == STATE_OPEN);
    wire       append_free  = ap_valid && !ap_cancel && (append_state == STATE_ABORTED);
    wire [7:0] append_mask  = append_mask_old | (8'd1 << ap_port);
    wire [9:0] append_pages = append_pages_old + ap_pages;

    assign ap_kind       = (append_state == STATE_OPEN) ? 2'd0 : ((append_state == STATE_RELEASING) ? 2'd1 : 2'd2);
    assign ap_head       = append_head;
    assign ap_head_valid = append_chain_valid;

    // Decision monitor. Each port's header is timed from its first grant up to
    // the route that ends its lookup, and a retry keeps its count running. It
    // counts only if its bucket held no other event at each of its decisions.
    // We work from the registered route, so the count starts at 1 and a
    // header decided in L4 reads 5 when its route is out.
    wire       alone_forced = (l4_forced_desc == l4_head) && !l4_forced_link_valid;
    wire       alone_row    = l4_row_hit && (l4_addr == l4_head) && !l4_link_valid;
    wire       l4_alone     = !l4_bucket_valid || (l4_forced ? alone_forced : alone_row);
    wire       route_end    = route_valid && (route_kind != ROUTE_RETRY);
    wire       route_retry  = route_valid && (route_kind == ROUTE_RETRY);

    reg          route_alone;
    reg  [7:0]   timing_started;
    reg  [7:0]   timing_alone;
    reg  [7:0]   timing_retried;
    reg  [127:0] timing_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            route_alone <= 1'b0;
        else
            route_alone <= l4_valid && l4_alone && !l4_blocked;
    end

    // A port cut by a link reset drops a header that was told to retry, so
    // its drop strobe in that state ends the count too. A malformed fragment
    // counted by the same strobe then restarts it, which can only read low.
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_timing
            wire granted = grant_header && (hdr_port == t);
            wire routed  = route_valid && (route_port == t);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    timing_started[t] <= 1'b0;
                    timing_alone[t]   <= 1'b0;
                    timing_retried[t] <= 1'b0;
                    timing_count[t * 16 +: 16] <= 16'd0;
                end else begin
                    if (granted && !timing_started[t]) begin
                        timing_started[t] <= 1'b1;
                        timing_alone[t]   <= 1'b1;
                        timing_count[t * 16 +: 16] <= 16'd1;
                    end else begin
                        if (routed && route_end)
                            timing_started[t] <= 1'b0;
                        if (timing_retried[t] && port_drop[t])
                            timing_started[t] <= 1'b0;
                        if (routed && !route_alone)
                            timing_alone[t] <= 1'b0;
                        if (timing_started[t] && (timing_count[t * 16 +: 16] != 16'hFFFF))
                            timing_count[t * 16 +: 16] <= timing_count[t * 16 +: 16] + 16'd1;
                    end

                    if (granted)
                        timing_retried[t] <= 1'b0;
                    else if (routed && route_retry)
                        timing_retried[t] <= 1'b1;
                end
            end
        end
    endgenerate

    // counters
    reg  [6:0] free_descriptors_sum;
    wire [2:0] drop_total = drop_backlog + {2'd0, header_decide && (header_route == ROUTE_DROP)} +
                            {2'd0, append_free};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_fragment_in  <= 1'b0;
            cnt_abort        <= 1'b0;
            cnt_abort_late   <= 1'b0;
            cnt_drop         <= 1'b0;
            drop_backlog     <= 3'd0;
            decision_valid   <= 1'b0;
            decision_cycles  <= 16'd0;
            free_descriptors <= 7'd0;
        end else begin
            cnt_fragment_in  <= header_decide && (header_route != ROUTE_RETRY);
            cnt_abort        <= abort_decide && !abort_retry && !abort_late;
            cnt_abort_late   <= abort_decide && abort_late;
            cnt_drop         <= (drop_total != 3'd0);
            drop_backlog     <= (drop_total == 3'd0) ? 3'd0 : drop_total - 3'd1;
            decision_valid   <= route_end && timing_started[route_port] && timing_alone[route_port] && route_alone;
            decision_cycles  <= timing_count[route_port * 16 +: 16];
            free_descriptors <= free_descriptors_sum;
        end
    end

    always @* begin
        free_descriptors_sum = 7'd0;
        for (i = 0; i < 64; i = i + 1)
            free_descriptors_sum = free_descriptors_sum + {6'd0, !desc_valid[i] && !desc_held[i]};
    end

    // Retired markers are freed at the next release, or as soon as no
    // descriptor is left for an insert. Without the second rule, 64 aborts of
    // absent events with no release between them leave every descriptor
    // holding a marker, and nothing can be inserted or released again.
    wire pass_retired = seq_mark_releasing || !alloc_valid;

    // descriptors
    genvar d;
    generate
        for (d = 0; d < 64; d = d + 1) begin : g_desc
            evb_desc_entry u_entry (
                .clk                  (clk),
                .rst_n                (rst_n),
                .scan_en              (scan_en),
                .insert               (insert_now && (alloc_desc == d)),
                .insert_marker        (dec_abort),
                .insert_hash          (dec_hash),
                .insert_arrival       (tick_time),
                .count_up             (count_up_now && (hit_desc == d)),
                .count_down           (ap_valid && ap_select[d]),
                .append               (append_chain && ap_select[d]),
                .append_mask          (append_mask),
                .append_head          (ap_first),
                .append_tail          (ap_last),
                .append_pages         (append_pages),
                .mark_aborted         (abort_mark_now && (hit_desc == d)),
                .mark_releasing       (seq_mark_releasing && (seq_action_desc == d)),
                .mark_done            (rl_done && (rl_done_desc == d)),
                .set_expired          (scan_expire && (scan_desc == d)),
                .mark_retired         (seq_mark_retired && (seq_action_desc == d)),
                .pass_retired         (pass_retired),
                .free                 (free_fire && (free_desc == d)),
                .free_generation      (current_generation),
                .release_held         (release_held),
                .release_generation   (!current_generation),
                .bucket_link_write    ((insert_now && (alloc_desc == d)) || (free_fire && free_predecessor[d])),
                .bucket_link_valid_new(link_write_valid),
                .bucket_link_new      (link_write),
                .order_link_write_a   (order_link_write_a && (order_link_index_a == d)),
                .order_link_a         (order_link_value_a),
                .order_link_write_b   (order_link_write_b && (order_link_index_b == d)),
                .order_link_b         (order_link_value_b),
                .valid                (desc_valid[d]),
                .state                (desc_state[d * 2 +: 2]),
                .chain_valid          (desc_chain_valid[d]),
                .mask                 (desc_mask[d * 8 +: 8]),
                .count                (desc_count[d * 4 +: 4]),
                .head                 (desc_head[d * 9 +: 9]),
                .tail                 (desc_tail[d * 9 +: 9]),
                .pages                (desc_pages[d * 10 +: 10]),
                .hash                 (desc_hash[d * 8 +: 8]),
                .bucket_link_valid    (desc_link_valid[d]),
                .bucket_link          (desc_link[d * 6 +: 6]),
                .order_link           (desc_order_link[d * 6 +: 6]),
                .arrival              (desc_arrival[d * 10 +: 10]),
                .expired              (desc_expired[d]),
                .done                 (desc_done[d]),
                .held                 (desc_held[d])
            );
        end
    endgenerate

    evb_order_list u_order_list (
        .clk              (clk),
        .rst_n            (rst_n),
        .insert           (insert_now),
        .insert_desc      (alloc_desc),
        .insert_evn       (dec_evn),
        .remove           (seq_remove),
        .order_links      (desc_order_link),
        .row_evn          (row_evn),
        .read_grant       (order_go),
        .head_valid       (order_head_valid),
        .head             (order_head),
        .walk_busy        (order_walk_busy),
        .hold             (order_hold),
        .read_request     (order_read_request),
        .read_addr        (order_read_addr),
        .link_write_a     (order_link_write_a),
        .link_index_a     (order_link_index_a),
        .link_value_a     (order_link_value_a),
        .link_write_b     (order_link_write_b),
        .link_index_b     (order_link_index_b),
        .link_value_b     (order_link_value_b)
    );

    evb_release_seq u_release_seq (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_source_enable  (cfg_source_enable),
        .cfg_timeout        (cfg_timeout),
        .head_valid         (order_head_valid),
        .head               (order_head),
        .walk_busy          (order_hold),
        .desc_valid         (desc_valid),
        .desc_state         (desc_state),
        .desc_expired       (desc_expired),
        .desc_arrival       (desc_arrival),
        .mark_aborted_now   (abort_mark_now),
        .mark_aborted_desc  (hit_desc),
        .chain_busy         (fc_load),
        .chain_addr         (seq_chain_addr),
        .chain_mask         (chain_mask_read),
        .chain_head         (chain_head_read),
        .chain_tail         (chain_tail_read),
        .chain_pages        (chain_pages_read),
        .row_evn            (row_evn),
        .read_grant         (seq_go),
        .read_request       (seq_read_request),
        .read_addr          (seq_read_addr),
        .frontier_set       (grant),
        .frontier_set_evn   (l0_evn - 24'd1),
        .frontier_valid     (frontier_valid),
        .frontier           (frontier),
        .remove             (seq_remove),
        .mark_releasing     (seq_mark_releasing),
        .mark_retired       (seq_mark_retired),
        .action_desc        (seq_action_desc),
        .scan_expire        (scan_expire),
        .scan_desc          (scan_desc),
        .tick_time          (tick_time),
        .rl_valid           (rl_valid),
        .rl_ready           (rl_ready),
        .rl_desc            (rl_desc),
        .rl_evn             (rl_evn),
        .rl_mask            (rl_mask),
        .rl_enable          (rl_enable),
        .rl_timeout         (rl_timeout),
        .rl_head            (rl_head),
        .rl_tail            (rl_tail),
        .rl_pages           (rl_pages),
        .cnt_event_sent     (cnt_event_sent),
        .cnt_event_timeout  (cnt_event_timeout)
    );

    // checks of the invariants the forwarding relies on
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (ap_select == (64'd1 << ap_desc));
            assert (free_pick_select == (64'd1 << free_pick));
            assert (!(ap_valid && !desc_valid[ap_desc]));
            assert (!(ap_valid && count_zero[ap_desc] && !(count_up_now && (hit_desc == ap_desc))));
            assert (!(insert_now && (desc_valid[alloc_desc] || desc_held[alloc_desc])));
            assert (!(insert_now && (writeback_kept == 3'b111)));
            assert (!(free_fire && writeback_queued[0] && (free_desc == writeback_queue_desc[0 +: 6])));
            assert (!(free_fire && writeback_queued[1] && (free_desc == writeback_queue_desc[6 +: 6])));
            assert (!(free_fire && writeback_queued[2] && (free_desc == writeback_queue_desc[12 +: 6])));
            assert (!(free_ready && !free_candidate[free_desc]));
            assert (!(desc_enable && !desc_write && writeback_valid && !l2_read));
            assert ((predecessor & (predecessor - 64'd1)) == 64'd0);
            assert (!(l4_valid && (l4_bucket_valid != bucket_valid[l4_hash])));
            assert (!(walk_valid && (walk_bucket_valid != bucket_valid[walk_hash])));
            assert (!(count_up_now && hit_full));
            assert (!(l4_valid && l4_forced && !desc_valid[l4_forced_desc]));
            assert (!(l4_valid && l4_read && (l4_addr_valid != desc_valid[l4_addr])));
            assert (!(insert_now && walk_valid && !walk_decide && (dec_evn == walk_evn)));
            assert (!(grant && !frontier_valid && order_head_valid));
        end
    end

endmodule
