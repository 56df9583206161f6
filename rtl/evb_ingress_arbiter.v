// Ingress arbiter between the eight source ports, the lookup and the buffer.
// Headers are granted round robin into one output register towards the
// lookup. One word a cycle is granted, round robin over the ports whose ready
// bit the buffer gives, into a register that the write steering works from in
// the next cycle. The port in that register is left out of the round, since
// its ready bit does not yet count the word, and it pops the word only then,
// from a one-hot copy of that register. A port that was told to retry is left
// out of the header round for a few cycles, so that the other ports go first.
module evb_ingress_arbiter (
    input  wire         clk,
    input  wire         rst_n,

    // ports
    input  wire [7:0]   port_hdr_request,
    input  wire [191:0] port_hdr_evn,
    output wire [7:0]   port_hdr_grant,

    input  wire [7:0]   port_word_request,
    input  wire [7:0]   port_word_straggler,
    input  wire [511:0] port_word_data,
    input  wire [15:0]  port_word_beats,
    input  wire [7:0]   port_word_first,
    input  wire [7:0]   port_word_last,
    input  wire [7:0]   port_word_cut,
    input  wire [47:0]  port_word_desc,
    output wire [7:0]   port_word_staged,

    // lookup
    output wire         hdr_valid,
    input  wire         hdr_ready,
    output wire [2:0]   hdr_port,
    output wire [23:0]  hdr_evn,

    input  wire         route_valid,
    input  wire [2:0]   route_port,
    input  wire [1:0]   route_kind,

    // buffer
    output wire         wr_valid,
    output wire [2:0]   wr_port,
    output wire [5:0]   wr_desc,
    output wire [63:0]  wr_data,
    output wire [1:0]   wr_beats,
    output wire         wr_first,
    output wire         wr_last,
    output wire         wr_straggler,
    output wire         wr_cancel,
    input  wire [7:0]   wr_port_ready
);

    localparam [1:0] KIND_RETRY = 2'd3;
    localparam [1:0] RETRY_HOLDOFF = 2'd3;

    integer step;

    // retry holdoff
    wire [7:0] holding;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_holdoff
            localparam [2:0] PORT_NUMBER = port;

            reg [1:0] holdoff_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    holdoff_q <= 2'd0;
                end else if (route_valid && (route_kind == KIND_RETRY) && (route_port == PORT_NUMBER)) begin
                    holdoff_q <= RETRY_HOLDOFF;
                end else if (holdoff_q != 2'd0) begin
                    holdoff_q <= holdoff_q - 1'b1;
                end
            end

            assign holding[port] = (holdoff_q != 2'd0);
        end
    endgenerate

    // header round robin
    reg        hdr_valid_q;
    reg [2:0]  hdr_port_q;
    reg [23:0] hdr_evn_q;
    reg [2:0]  hdr_last_q;
    reg [2:0]  hdr_choice;
    reg        hdr_found;
    reg [2:0]  hdr_candidate;

    wire [7:0] hdr_eligible = port_hdr_request & ~holding;
    wire       hdr_load = !hdr_valid_q || hdr_ready;

    always @* begin
        hdr_choice = 3'd0;
        hdr_found = 1'b0;
        for (step = 1; step <= 8; step = step + 1) begin
            hdr_candidate = hdr_last_q + step[2:0];
            if (!hdr_found && hdr_eligible[hdr_candidate]) begin
                hdr_choice = hdr_candidate;
                hdr_found = 1'b1;
            end
        end
    end

    wire hdr_take = hdr_load && hdr_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_valid_q <= 1'b0;
            hdr_last_q <= 3'd7;
        end else begin
            if (hdr_load) begin
                hdr_valid_q <= hdr_found;
            end
            if (hdr_take) begin
                hdr_last_q <= hdr_choice;
            end
        end
    end

    always @(posedge clk) begin
        if (hdr_take) begin
            hdr_port_q <= hdr_choice;
            hdr_evn_q <= port_hdr_evn[hdr_choice*24 +: 24];
        end
    end

    assign port_hdr_grant = hdr_take ? (8'd1 << hdr_choice) : 8'd0;

    assign hdr_valid = hdr_valid_q;
    assign hdr_port = hdr_port_q;
    assign hdr_evn = hdr_evn_q;

    // buffer word round robin
    // The round is built from one-hot terms, because the ready bits arrive
    // late in the cycle and only the last gates should wait for them. Ports
    // after the last granted one (word_after_q) go first, each group in port
    // order.
    reg  [7:0] word_after_q;
    reg  [7:0] stage_grant;
    reg  [7:0] word_ahead;
    reg  [7:0] word_pick;
    reg  [7:0] word_after_next;
    reg  [2:0] word_choice;
    integer    other;

    wire [7:0] word_candidate = port_word_request & ~stage_grant;
    wire [7:0] word_eligible = word_candidate & wr_port_ready;
    wire       word_found = (word_eligible != 8'd0);

    always @* begin
        for (step = 0; step < 8; step = step + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                if (other < step) begin
                    word_ahead[other] = word_after_q[other] || !word_after_q[step];
                end else begin
                    word_ahead[other] = word_after_q[other] && !word_after_q[step];
                end
            end
            word_pick[step] = word_eligible[step] && ((word_eligible & word_ahead) == 8'd0);
        end
        word_choice = 3'd0;
        word_after_next = 8'd0;
        for (step = 0; step < 8; step = step + 1) begin
            word_choice = word_choice | (word_pick[step] ? step[2:0] : 3'd0);
            if (step > 0) begin
                word_after_next[step] = word_after_next[step - 1] || word_pick[step - 1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_after_q <= 8'd0;
        end else if (word_found) begin
            word_after_q <= word_after_next;
        end
    end

    assign port_word_staged = stage_grant;

    // fields of the picked word
    reg [5:0]  word_desc;
    reg [1:0]  word_beats;
    reg        word_first;
    reg        word_last;
    reg        word_straggler;
    reg        word_cut;

    always @* begin
        word_desc = 6'd0;
        word_beats = 2'd0;
        word_first = 1'b0;
        word_last = 1'b0;
        word_straggler = 1'b0;
        word_cut = 1'b0;
        for (step = 0; step < 8; step = step + 1) begin
            word_desc = word_desc | (port_word_desc[step*6 +: 6] & {6{word_pick[step]}});
            word_beats = word_beats | (port_word_beats[step*2 +: 2] & {2{word_pick[step]}});
            word_first = word_first | (port_word_first[step] & word_pick[step]);
            word_last = word_last | (port_word_last[step] & word_pick[step]);
            word_straggler = word_straggler | (port_word_straggler[step] & word_pick[step]);
            word_cut = word_cut | (port_word_cut[step] & word_pick[step]);
        end
    end

    // word stage register towards the write steering
    reg        stage_valid;
    reg [2:0]  stage_port;
    reg [5:0]  stage_desc;
    reg [1:0]  stage_beats;
    reg        stage_first;
    reg        stage_last;
    reg        stage_straggler;
    reg        stage_cut;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_port <= 3'd0;
            stage_grant <= 8'd0;
        end else begin
            stage_valid <= word_found;
            stage_grant <= word_pick;
            if (word_found) begin
                stage_port <= word_choice;
            end
        end
    end

    // The word's fields load whenever a port asks, which is known early in
    // the cycle. They are only read while stage_valid is set.
    always @(posedge clk) begin
        if (word_candidate != 8'd0) begin
            stage_desc <= word_desc;
            stage_beats <= word_beats;
            stage_first <= word_first;
            stage_last <= word_last;
            stage_straggler <= word_straggler;
            stage_cut <= word_cut;
        end
    end

    // The data word is taken from the staged port in the write cycle. It is
    // still at the head of the port's queue, which pops it in this cycle, so
    // the 64-bit select hangs on a register and not on the late round.
    reg [63:0] stage_word;

    always @* begin
        stage_word = 64'd0;
        for (step = 0; step < 8; step = step + 1) begin
            stage_word = stage_word | (port_word_data[step*64 +: 64] & {64{stage_grant[step]}});
        end
    end

    assign wr_valid = stage_valid;
    assign wr_port = stage_port;
    assign wr_desc = stage_desc;
    assign wr_data = stage_word;
    assign wr_beats = stage_beats;
    assign wr_first = stage_first;
    assign wr_last = stage_last;
    assign wr_straggler = stage_straggler;
    assign wr_cancel = stage_cut;

endmodule
