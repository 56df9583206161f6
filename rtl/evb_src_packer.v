// Packer of one source port, core side.
// Beats from the FIFO are packed in place into a two-entry word queue, the
// port number going into word 0. Once beat 1 is in, the event number is
// offered to the arbiter, and the fragment's words wait in the queue until
// the route comes back. Buffer and straggler words both go to the buffer and
// leave the queue one cycle after their grant. A fragment that a link reset
// cuts is finished with a cancel word once its route is known, so the buffer
// always sees the fragment end.
module evb_src_packer #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        connected,

    input  wire        beat_valid,
    input  wire [15:0] beat_data,
    input  wire        beat_last,
    output wire        beat_take,

    output wire        hdr_request,
    output wire [23:0] hdr_evn,
    input  wire        hdr_grant,

    input  wire        route_valid,
    input  wire [2:0]  route_port,
    input  wire [1:0]  route_kind,
    input  wire [5:0]  route_desc,

    output wire        word_request,
    output wire        word_straggler,
    output wire [63:0] word_data,
    output wire [1:0]  word_beats,
    output wire        word_first,
    output wire        word_last,
    output wire        word_cut,
    output wire [5:0]  word_desc,
    input  wire        word_staged,

    output wire        count_error,
    output wire        count_drop
);

    localparam [2:0] PORT_NUMBER = PORT;
    localparam [9:0] LAST_BEAT = 10'd959;

    localparam [1:0] KIND_BUFFER = 2'd0;
    localparam [1:0] KIND_STRAGGLER = 2'd1;
    localparam [1:0] KIND_DROP = 2'd2;

    localparam [2:0] ROUTE_NONE = 3'd0;
    localparam [2:0] ROUTE_REQUEST = 3'd1;
    localparam [2:0] ROUTE_WAIT = 3'd2;
    localparam [2:0] ROUTE_BUFFER = 3'd3;
    localparam [2:0] ROUTE_STRAGGLER = 3'd4;
    localparam [2:0] ROUTE_DROP = 3'd5;

    // word queue
    reg [63:0] entry_data_q [0:1];
    reg [1:0]  entry_beats_q [0:1];
    reg [1:0]  entry_first_q;
    reg [1:0]  entry_last_q;
    reg [1:0]  entry_complete_q;
    reg [1:0]  entry_evn_q;
    reg        write_index_q;
    reg        read_index_q;

    // fragment being read
    reg [9:0]  beat_index_q;
    reg        discard_q;

    // fragment being routed
    reg [2:0]  route_state_q;
    reg        cut_q;
    reg        offer_cut_q;
    reg [5:0]  desc_q;

    reg        count_error_q;
    reg        count_drop_q;

    // beat intake
    wire [1:0] slot = beat_index_q[1:0];
    wire       word_zero = (beat_index_q[9:2] == 8'd0);
    wire       in_fragment = (beat_index_q != 10'd0);

    assign beat_take = beat_valid && !cut_q && (discard_q || !entry_complete_q[write_index_q]);

    wire taking = beat_take && !discard_q;
    wire malformed = taking && beat_last && !in_fragment;
    wire oversize = taking && !beat_last && (beat_index_q == LAST_BEAT);
    wire closing = taking && !malformed && (beat_last || oversize);
    wire writing = taking && !malformed;
    wire word_done = writing && ((slot == 2'd3) || closing);

    // queue head
    wire head = read_index_q;
    wire head_complete = entry_complete_q[head];
    wire head_closed = head_complete && entry_last_q[head];

    // A link reset cuts the fragment being read. It is the routed one too
    // unless the head still holds the last word of an earlier fragment.
    wire cut = in_fragment && !connected;
    wire cut_routed = cut && !head_closed;
    wire cut_unrouted = cut && head_closed;

    wire route_hit = route_valid && (route_port == PORT_NUMBER) && (route_state_q == ROUTE_WAIT);
    wire cutting = cut_q || cut_routed;

    // A word is taken one cycle after its grant (word_staged). If the fragment
    // was cut in between, the cut has already emptied the queue and the taken
    // word needs no pop.
    wire sending = (route_state_q == ROUTE_BUFFER) || (route_state_q == ROUTE_STRAGGLER);
    wire taken_cut = cut_q && word_staged && offer_cut_q;
    wire pop_granted = sending && word_staged && !cut_q;
    wire pop_dropped = (route_state_q == ROUTE_DROP) && head_complete;
    wire pop = pop_granted || pop_dropped;
    wire pop_last = pop && entry_last_q[head];
    wire read_index_next = pop ? !read_index_q : read_index_q;

    // The last word leaves a cycle after its grant, so the next fragment's
    // request skips the idle state and comes two cycles after the grant.
    wire next_ready = word_staged && !cut && entry_evn_q[!head];

    // route state
    reg [2:0] route_state_next;
    reg       cut_next;
    reg       drop_routed;

    always @* begin
        route_state_next = route_state_q;
        cut_next = cut_q;
        drop_routed = 1'b0;
        case (route_state_q)
            ROUTE_NONE: begin
                if (cut_routed) begin
                    drop_routed = 1'b1;
                end else if (entry_evn_q[head]) begin
                    route_state_next = ROUTE_REQUEST;
                end
            end
            ROUTE_REQUEST: begin
                if (hdr_grant) begin
                    route_state_next = ROUTE_WAIT;
                    cut_next = cut_routed;
                end else if (cut_routed) begin
                    route_state_next = ROUTE_NONE;
                    drop_routed = 1'b1;
                end
            end
            ROUTE_WAIT: begin
                cut_next = cutting;
                if (route_hit) begin
                    case (route_kind)
                        KIND_BUFFER: begin
                            route_state_next = ROUTE_BUFFER;
                        end
                        KIND_STRAGGLER: begin
                            route_state_next = ROUTE_STRAGGLER;
                        end
                        KIND_DROP: begin
                            route_state_next = cutting ? ROUTE_NONE : ROUTE_DROP;
                            cut_next = 1'b0;
                        end
                        default: begin
                            route_state_next = cutting ? ROUTE_NONE : ROUTE_REQUEST;
                            cut_next = 1'b0;
                            drop_routed = cutting;
                        end
                    endcase
                end
            end
            ROUTE_BUFFER, ROUTE_STRAGGLER: begin
                cut_next = cutting;
                if (taken_cut) begin
                    route_state_next = ROUTE_NONE;
                    cut_next = 1'b0;
                    drop_routed = 1'b1;
                end else if (pop_last) begin
                    route_state_next = next_ready ? ROUTE_REQUEST : ROUTE_NONE;
                end
            end
            default: begin
                if (cut_routed || pop_last) begin
                    route_state_next = ROUTE_NONE;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            route_state_q <= ROUTE_NONE;
            cut_q <= 1'b0;
            offer_cut_q <= 1'b0;
        end else begin
            route_state_q <= route_state_next;
            cut_q <= cut_next;
            offer_cut_q <= cut_q;
        end
    end

    always @(posedge clk) begin
        if (route_hit) begin
            desc_q <= route_desc;
        end
    end

    // beat position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_index_q <= 10'd0;
        end else if (cut || closing) begin
            beat_index_q <= 10'd0;
        end else if (writing) begin
            beat_index_q <= beat_index_q + 1'b1;
        end
    end

    // oversize tail
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_q <= 1'b0;
        end else if (!connected) begin
            discard_q <= 1'b0;
        end else if (oversize) begin
            discard_q <= 1'b1;
        end else if (beat_take && beat_last) begin
            discard_q <= 1'b0;
        end
    end

    // queue data, written in place one beat at a time
    wire [15:0] beat_stored = (word_zero && (slot == 2'd1)) ? {5'd0, PORT_NUMBER, beat_data[7:0]} : beat_data;

    always @(posedge clk) begin
        if (writing) begin
            case (slot)
                2'd0: entry_data_q[write_index_q] <= {48'd0, beat_stored};
                2'd1: entry_data_q[write_index_q][31:16] <= beat_stored;
                2'd2: entry_data_q[write_index_q][47:32] <= beat_stored;
                default: entry_data_q[write_index_q][63:48] <= beat_stored;
            endcase
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            entry_beats_q[write_index_q] <= slot;
        end
    end

    // queue flags
    reg [1:0] complete_next;
    reg [1:0] evn_next;
    reg [1:0] first_next;
    reg [1:0] last_next;
    reg       write_index_next;

    always @* begin
        complete_next = entry_complete_q;
        evn_next = entry_evn_q;
        first_next = entry_first_q;
        last_next = entry_last_q;
        write_index_next = write_index_q;

        if (writing && word_zero && (slot == 2'd1)) begin
            evn_next[write_index_q] = 1'b1;
        end

        if (word_done) begin
            complete_next[write_index_q] = 1'b1;
            first_next[write_index_q] = word_zero;
            last_next[write_index_q] = closing;
            write_index_next = !write_index_q;
        end

        if (pop) begin
            complete_next[head] = 1'b0;
            evn_next[head] = 1'b0;
        end

        // the cut fragment's words leave the queue at once
        if (cut_unrouted) begin
            complete_next[!head] = 1'b0;
            evn_next[!head] = 1'b0;
            write_index_next = !head;
        end else if (cut_routed) begin
            complete_next = 2'b00;
            evn_next = 2'b00;
            write_index_next = read_index_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_complete_q <= 2'b00;
            entry_evn_q <= 2'b00;
            entry_first_q <= 2'b00;
            entry_last_q <= 2'b00;
            write_index_q <= 1'b0;
            read_index_q <= 1'b0;
        end else begin
            entry_complete_q <= complete_next;
            entry_evn_q <= evn_next;
            entry_first_q <= first_next;
            entry_last_q <= last_next;
            write_index_q <= write_index_next;
            read_index_q <= read_index_next;
        end
    end

    // counter strobes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_error_q <= 1'b0;
            count_drop_q <= 1'b0;
        end else begin
            count_error_q <= malformed || oversize;
            count_drop_q <= malformed || cut_unrouted || drop_routed;
        end
    end

    // outputs
    assign hdr_request = (route_state_q == ROUTE_REQUEST);
    assign hdr_evn = entry_data_q[head][23:0];

    assign word_request = sending && (cut_q || head_complete);
    assign word_straggler = (route_state_q == ROUTE_STRAGGLER);
    assign word_data = entry_data_q[head];
    assign word_beats = entry_beats_q[head];
    assign word_first = entry_first_q[head] && !cut_q;
    assign word_last = entry_last_q[head] && !cut_q;
    assign word_cut = cut_q;
    assign word_desc = desc_q;

    assign count_error = count_error_q;
    assign count_drop = count_drop_q;

endmodule
