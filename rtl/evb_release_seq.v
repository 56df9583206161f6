// Release sequencer at the head of the order list.
// An open event is released once every enabled source has appended or its
// timeout has expired, and an aborted event or marker is retired once its
// timeout has expired. Either way we read the head's row for its event number,
// which becomes the frontier. A retired descriptor stays in its bucket until
// the next release passes it. The source enable and timeout are copied at each
// new head.
module evb_release_seq (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [7:0]   cfg_source_enable,
    input  wire [9:0]   cfg_timeout,

    input  wire         head_valid,
    input  wire [5:0]   head,
    input  wire         walk_busy,

    input  wire [63:0]  desc_valid,
    input  wire [127:0] desc_state,
    input  wire [63:0]  desc_expired,
    input  wire [639:0] desc_arrival,
    input  wire         mark_aborted_now,
    input  wire [5:0]   mark_aborted_desc,

    input  wire         chain_busy,
    output wire [5:0]   chain_addr,
    input  wire [7:0]   chain_mask,
    input  wire [8:0]   chain_head,
    input  wire [8:0]   chain_tail,
    input  wire [9:0]   chain_pages,

    input  wire [23:0]  row_evn,
    input  wire         read_grant,
    output wire         read_request,
    output wire [5:0]   read_addr,

    input  wire         frontier_set,
    input  wire [23:0]  frontier_set_evn,
    output reg          frontier_valid,
    output reg  [23:0]  frontier,

    output wire         remove,
    output wire         mark_releasing,
    output wire         mark_retired,
    output wire [5:0]   action_desc,
    output wire         scan_expire,
    output reg  [5:0]   scan_desc,
    output wire [9:0]   tick_time,

    output reg          rl_valid,
    input  wire         rl_ready,
    output reg  [5:0]   rl_desc,
    output reg  [23:0]  rl_evn,
    output reg  [7:0]   rl_mask,
    output reg  [7:0]   rl_enable,
    output reg          rl_timeout,
    output reg  [8:0]   rl_head,
    output reg  [8:0]   rl_tail,
    output reg  [9:0]   rl_pages,

    output reg          cnt_event_sent,
    output reg          cnt_event_timeout
);

    localparam [1:0] STATE_OPEN    = 2'd0;
    localparam [1:0] STATE_ABORTED = 2'd1;

    localparam [2:0] SEQ_IDLE = 3'd0;
    localparam [2:0] SEQ_READ = 3'd1;
    localparam [2:0] SEQ_WAIT = 3'd2;
    localparam [2:0] SEQ_ACT  = 3'd3;
    localparam [2:0] SEQ_LOAD = 3'd4;
    localparam [2:0] SEQ_SEND = 3'd5;

    reg  [2:0]  seq_state;
    reg         seq_retire;
    reg  [5:0]  seq_desc;
    reg  [7:0]  shadow_enable;
    reg  [9:0]  shadow_timeout;
    reg         shadow_current;
    reg  [5:0]  shadow_desc;
    reg  [3:0]  tick_divider;
    reg  [9:0]  now;
    reg  [5:0]  scan_index;
    reg         scan_due;

    // head of the order list
    wire [1:0]  head_state    = desc_state[head * 2 +: 2];
    // The head's mask comes through the chain read, which the free-chain
    // command takes first. No step that needs it is made in such a cycle.
    wire        head_complete = ((chain_mask & shadow_enable) == shadow_enable);
    wire        head_open     = desc_valid[head] && (head_state == STATE_OPEN);
    wire        head_aborted  = desc_valid[head] && (head_state == STATE_ABORTED);
    wire        head_ready    = head_valid && shadow_current && (shadow_desc == head) && !walk_busy && !chain_busy;
    wire        new_head      = head_valid && (!shadow_current || (shadow_desc != head));

    // Descriptor under action, still the head. Its state is read in the
    // wait cycle, and an abort marked in that cycle is taken in too, because
    // the read across all 64 descriptors was the slowest part of a release.
    // Nothing else changes the state of an open head.
    reg         action_open;
    wire [1:0]  action_state    = desc_state[seq_desc * 2 +: 2];
    wire        action_still    = (seq_state == SEQ_ACT) && head_valid && (head == seq_desc) && !walk_busy &&
                                  !chain_busy;
    wire        release_fire    = action_still && !seq_retire && action_open;
    wire        retire_fire     = action_still && seq_retire;

    assign chain_addr          = (seq_state == SEQ_IDLE) ? head : seq_desc;
    assign read_request        = (seq_state == SEQ_READ);
    assign read_addr           = seq_desc;
    assign remove              = release_fire || retire_fire;
    assign mark_releasing      = release_fire;
    assign mark_retired        = retire_fire;
    assign action_desc         = seq_desc;

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state      <= SEQ_IDLE;
            seq_retire     <= 1'b0;
            seq_desc       <= 6'd0;
            shadow_enable  <= 8'd0;
            // The scanner compares with the shadow in the cycle before the
            // first head is copied, so it starts at TIMEOUT's reset value.
            // Zero would act as one tick and could expire that head at once.
            shadow_timeout <= 10'h040;
            shadow_current <= 1'b0;
            shadow_desc    <= 6'd0;
        end else begin
            case (seq_state)
                SEQ_IDLE: begin
                    if (new_head) begin
                        shadow_enable  <= cfg_source_enable;
                        shadow_timeout <= cfg_timeout;
                        shadow_current <= 1'b1;
                        shadow_desc    <= head;
                    end else if (head_ready && head_aborted && desc_expired[head]) begin
                        seq_retire <= 1'b1;
                        seq_desc   <= head;
                        seq_state  <= SEQ_READ;
                    end else if (head_ready && head_open && (head_complete || desc_expired[head])) begin
                        seq_retire <= 1'b0;
                        seq_desc   <= head;
                        seq_state  <= SEQ_READ;
                    end
                end
                SEQ_READ: begin
                    if (read_grant)
                        seq_state <= SEQ_WAIT;
                end
                SEQ_WAIT: begin
                    seq_state <= SEQ_ACT;
                end
                SEQ_ACT: begin
                    if (remove)
                        shadow_current <= 1'b0;
                    seq_state <= release_fire ? SEQ_LOAD : SEQ_IDLE;
                end
                SEQ_LOAD: begin
                    if (!chain_busy)
                        seq_state <= SEQ_SEND;
                end
                default: begin
                    if (rl_ready)
                        seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            action_open <= 1'b0;
        else if (seq_state == SEQ_WAIT)
            action_open <= (action_state == STATE_OPEN) && !(mark_aborted_now && (mark_aborted_desc == seq_desc));
    end

    // Chain fields are taken at least one cycle after the state turns
    // releasing, so an append answered as chain in that cycle is in the
    // command.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rl_valid   <= 1'b0;
            rl_desc    <= 6'd0;
            rl_evn     <= 24'd0;
            rl_mask    <= 8'd0;
            rl_enable  <= 8'd0;
            rl_timeout <= 1'b0;
            rl_head    <= 9'd0;
            rl_tail    <= 9'd0;
            rl_pages   <= 10'd0;
        end else begin
            if (release_fire) begin
                rl_desc    <= seq_desc;
                rl_evn     <= row_evn;
                rl_enable  <= shadow_enable;
                rl_timeout <= !head_complete;
            end
            if ((seq_state == SEQ_LOAD) && !chain_busy) begin
                rl_valid <= 1'b1;
                rl_mask  <= chain_mask;
                rl_head  <= chain_head;
                rl_tail  <= chain_tail;
                rl_pages <= chain_pages;
            end else if (rl_ready) begin
                rl_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_event_sent    <= 1'b0;
            cnt_event_timeout <= 1'b0;
        end else begin
            cnt_event_sent    <= rl_valid && rl_ready;
            cnt_event_timeout <= rl_valid && rl_ready && rl_timeout;
        end
    end

    // frontier
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frontier_valid <= 1'b0;
            frontier       <= 24'd0;
        end else if (remove) begin
            frontier_valid <= 1'b1;
            frontier       <= row_evn;
        end else if (frontier_set && !frontier_valid) begin
            frontier_valid <= 1'b1;
            frontier       <= frontier_set_evn;
        end
    end

    // timeout ticks of 16 cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_divider <= 4'd0;
            now          <= 10'd0;
            scan_index   <= 6'd0;
        end else begin
            tick_divider <= tick_divider + 4'd1;
            if (tick_divider == 4'd15)
                now <= now + 10'd1;
            scan_index <= scan_index + 6'd1;
        end
    end

    // The scanner sees each descriptor every four ticks, so a timeout above
    // 1020 ticks is taken as 1020. A larger one could fall between two visits
    // until the arrival time wraps.
    reg  [9:0] timeout_ticks;
    always @* begin
        if (shadow_timeout == 10'd0)
            timeout_ticks = 10'd1;
        else if (shadow_timeout > 10'd1020)
            timeout_ticks = 10'd1020;
        else
            timeout_ticks = shadow_timeout;
    end

    assign tick_time = now;

    // visit: the arrival time and valid bit of one descriptor
    // The 64-way select ran across the descriptor array (10.6 ns of the
    // 15.1 ns path at placement), so it is registered ahead of the compare.
    // It is also an AND-OR over a one-hot copy of the index, whose bits can
    // be placed by their descriptors, because a decoded index fanned out to
    // all 640 inputs still took 10 ns with the clock tree (run flow-37).
    reg  [63:0] scan_select;
    reg         visit_valid;
    reg  [9:0]  visit_arrival;
    reg  [5:0]  visit_desc;
    reg         select_valid;
    reg  [9:0]  select_arrival;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan_select <= 64'd1;
        else
            scan_select <= {scan_select[62:0], scan_select[63]};
    end

    integer d;
    always @* begin
        select_valid   = 1'b0;
        select_arrival = 10'd0;
        for (d = 0; d < 64; d = d + 1) begin
            select_valid   = select_valid | (desc_valid[d] & scan_select[d]);
            select_arrival = select_arrival | (desc_arrival[d * 10 +: 10] & {10{scan_select[d]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_valid   <= 1'b0;
            visit_arrival <= 10'd0;
            visit_desc    <= 6'd0;
        end else begin
            visit_valid   <= select_valid;
            visit_arrival <= select_arrival;
            visit_desc    <= scan_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (scan_select == (64'd1 << scan_index));
            assert (!((seq_state == SEQ_ACT) && !seq_retire && (action_open != (action_state == STATE_OPEN))));
        end
    end

    // timeout compare, a cycle after the visit
    wire [9:0] scan_elapsed = now - visit_arrival;

    // Valid is sampled at the visit to cancel the write for a descriptor that
    // an insert fills between the visit and the write. It was free at the
    // visit, and its new arrival time was never compared. A descriptor freed
    // after the visit is held for at least seven cycles before it can be
    // inserted again, so it is still free when the write lands.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_due  <= 1'b0;
            scan_desc <= 6'd0;
        end else begin
            scan_due  <= visit_valid && (scan_elapsed >= timeout_ticks);
            scan_desc <= visit_desc;
        end
    end

    // The write lands two cycles after the visit, so it is checked again against
    // the present valid, state and expired bits. A release or free in between
    // cancels it. An abort does not, because an aborted event keeps the time
    // of its insertion.
    wire [1:0] scan_state = desc_state[scan_desc * 2 +: 2];
    wire       scan_waits = (scan_state == STATE_OPEN) || (scan_state == STATE_ABORTED);

    assign scan_expire = scan_due && desc_valid[scan_desc] && scan_waits && !desc_expired[scan_desc];

endmodule
