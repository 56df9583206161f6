// Order list of open events and abort markers, kept by event number.
// Each insert waits in a short queue and is linked from there, in order, in
// a later cycle, so the link writes start from registers and not from the
// lookup's decision. An entry after the tail is appended at once. An entry
// before the tail is placed by a walk from the head that reads each entry's
// row, two cycles a step, on spare cycles of the descriptor table, and the
// queue waits while the walk is open.
module evb_order_list (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         insert,
    input  wire [5:0]   insert_desc,
    input  wire [23:0]  insert_evn,
    input  wire         remove,

    input  wire [383:0] order_links,
    input  wire [23:0]  row_evn,
    input  wire         read_grant,

    output reg          head_valid,
    output reg  [5:0]   head,
    output wire         walk_busy,
    output wire         hold,
    output wire         read_request,
    output wire [5:0]   read_addr,

    output wire         link_write_a,
    output wire [5:0]   link_index_a,
    output wire [5:0]   link_value_a,
    output wire         link_write_b,
    output wire [5:0]   link_index_b,
    output wire [5:0]   link_value_b
);

    localparam [2:0] WALK_IDLE  = 3'd0;
    localparam [2:0] WALK_START = 3'd1;
    localparam [2:0] WALK_READ  = 3'd2;
    localparam [2:0] WALK_WAIT  = 3'd3;
    localparam [2:0] WALK_CHECK = 3'd4;

    reg  [5:0]  tail;
    reg  [23:0] tail_evn;
    reg  [2:0]  walk_phase;
    reg  [5:0]  walk_desc;
    reg         walk_prev_valid;
    reg  [5:0]  walk_prev;
    reg  [5:0]  walk_current;
    reg  [23:0] walk_evn;

    // Waiting links. A walk opens in the cycle after its entry's insert, so
    // the insert of that cycle, the headers and aborts in L1 to L4 and the
    // one in the walk register can insert before the walk ends. Each link
    // taken from the queue makes room for the one header that L0 may grant in
    // that cycle, so six entries always suffice.
    localparam  PENDING_DEPTH = 6;

    reg  [2:0]  pending_count;
    reg  [6 * PENDING_DEPTH - 1:0]  pending_desc;
    reg  [24 * PENDING_DEPTH - 1:0] pending_evn;

    // the walk and a removal never meet, so they share one link read
    wire [5:0]  link_read_addr = walk_busy ? walk_current : head;
    wire [5:0]  next_link      = order_links[link_read_addr * 6 +: 6];
    wire        last_leaves  = remove && (head == tail);
    wire        empty_after  = !head_valid || last_leaves;

    // the walked row after the event being inserted
    wire        row_after;

    evb_serial_after u_row_after (
        .a    (row_evn),
        .b    (walk_evn),
        .after(row_after)
    );

    // The oldest waiting link goes first, as soon as no walk is open
    wire        pending_valid = (pending_count != 3'd0);
    wire        pending_go    = pending_valid && !walk_busy;
    wire        pending_push  = insert;
    wire        pending_after_tail;

    evb_serial_after u_pending_after_tail (
        .a    (pending_evn[23:0]),
        .b    (tail_evn),
        .after(pending_after_tail)
    );

    wire        link_new     = pending_go;
    wire [5:0]  link_desc    = pending_desc[5:0];
    wire [23:0] link_evn     = pending_evn[23:0];
    wire        append       = link_new && (empty_after || pending_after_tail);
    wire        walk_request = link_new && !append;
    wire        walk_empty   = (walk_phase == WALK_START) && !head_valid;
    wire        walk_check   = (walk_phase == WALK_CHECK);
    wire        walk_found   = walk_check && row_after;
    wire        walk_at_tail = walk_check && !row_after && (walk_current == tail);
    wire        walk_next    = walk_check && !row_after && (walk_current != tail);

    assign walk_busy     = (walk_phase != WALK_IDLE);
    assign hold          = walk_busy || pending_valid;
    assign read_request = (walk_phase == WALK_READ) || walk_next;
    assign read_addr    = walk_check ? next_link : walk_current;

    // port a: the link that points at the new entry
    assign link_write_a = (append && !empty_after) || (walk_found && walk_prev_valid) || walk_at_tail;
    assign link_index_a = walk_check ? (walk_found ? walk_prev : tail) : tail;
    assign link_value_a = walk_check ? walk_desc : link_desc;

    // port b: the new entry's own link
    assign link_write_b = walk_found;
    assign link_index_b = walk_desc;
    assign link_value_b = walk_current;

    // head, tail and the tail's event number
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head       <= 6'd0;
            tail       <= 6'd0;
            tail_evn   <= 24'd0;
        end else begin
            if (append) begin
                if (empty_after) begin
                    head_valid <= 1'b1;
                    head       <= link_desc;
                end else if (remove) begin
                    head <= next_link;
                end
                tail     <= link_desc;
                tail_evn <= link_evn;
            end else if (remove) begin
                if (last_leaves)
                    head_valid <= 1'b0;
                else
                    head <= next_link;
            end

            if (walk_empty) begin
                head_valid <= 1'b1;
                head       <= walk_desc;
                tail       <= walk_desc;
                tail_evn   <= walk_evn;
            end
            if (walk_found && !walk_prev_valid)
                head <= walk_desc;
            if (walk_at_tail) begin
                tail     <= walk_desc;
                tail_evn <= walk_evn;
            end
        end
    end

    // in-order walk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_phase      <= WALK_IDLE;
            walk_desc       <= 6'd0;
            walk_evn        <= 24'd0;
            walk_prev_valid <= 1'b0;
            walk_prev       <= 6'd0;
            walk_current    <= 6'd0;
        end else begin
            case (walk_phase)
                WALK_IDLE: begin
                    if (walk_request) begin
                        walk_phase      <= WALK_START;
                        walk_desc       <= link_desc;
                        walk_evn        <= link_evn;
                        walk_prev_valid <= 1'b0;
                    end
                end
                WALK_START: begin
                    walk_current <= head;
                    walk_phase   <= head_valid ? WALK_READ : WALK_IDLE;
                end
                WALK_READ: begin
                    if (read_grant)
                        walk_phase <= WALK_WAIT;
                end
                WALK_WAIT: begin
                    walk_phase <= WALK_CHECK;
                end
                default: begin
                    if (walk_next) begin
                        walk_prev_valid <= 1'b1;
                        walk_prev       <= walk_current;
                        walk_current    <= next_link;
                        walk_phase      <= read_grant ? WALK_WAIT : WALK_READ;
                    end else begin
                        walk_phase <= WALK_IDLE;
                    end
                end
            endcase
        end
    end

    // Waiting links, oldest in entry 0. The first free entry takes the insert's
    // link in every cycle and only the count follows the push, to keep the
    // insert's fanout small.
    wire [2:0]  pending_slot = pending_count - {2'd0, pending_go};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_count <= 3'd0;
        else
            pending_count <= pending_count + {2'd0, pending_push} - {2'd0, pending_go};
    end

    genvar slot;
    generate
        for (slot = 0; slot < PENDING_DEPTH; slot = slot + 1) begin : g_pending
            wire load = (pending_slot == slot);

            if (slot < PENDING_DEPTH - 1) begin : g_shift
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pending_desc[slot * 6 +: 6]  <= 6'd0;
                        pending_evn[slot * 24 +: 24] <= 24'd0;
                    end else if (load) begin
                        pending_desc[slot * 6 +: 6]  <= insert_desc;
                        pending_evn[slot * 24 +: 24] <= insert_evn;
                    end else if (pending_go) begin
                        pending_desc[slot * 6 +: 6]  <= pending_desc[slot * 6 + 6 +: 6];
                        pending_evn[slot * 24 +: 24] <= pending_evn[slot * 24 + 24 +: 24];
                    end
                end
            end else begin : g_last
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pending_desc[slot * 6 +: 6]  <= 6'd0;
                        pending_evn[slot * 24 +: 24] <= 24'd0;
                    end else if (load) begin
                        pending_desc[slot * 6 +: 6]  <= insert_desc;
                        pending_evn[slot * 24 +: 24] <= insert_evn;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!(pending_push && !pending_go && (pending_count == PENDING_DEPTH)));
            assert (!(remove && hold));
        end
    end

endmodule
