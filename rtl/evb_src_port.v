// Source port: link-side acceptance, reset handshake, FIFO and packer.
// Each side keeps an alive flag that only its own reset clears. The core
// flag rises only after the core has seen the link flag low, and the link
// flag follows the synchronized core flag, so each side sees every reset of
// the other. The link side counts fragments with its inside bit and writes
// a fragment to the FIFO only if the two sides were connected at its first
// beat.
module evb_src_port #(
    parameter PORT = 0,
    parameter FIFO_DEPTH = 8
) (
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire [15:0] src_tdata,
    input  wire        src_tvalid,
    output wire        src_tready,
    input  wire        src_tlast,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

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

    reg  core_alive_q;

    // link side: handshake
    reg  link_alive_q;
    reg  tready_q;
    reg  inside_q;
    reg  keep_q;
    wire core_alive_link;
    wire link_full_next;

    evb_sync u_core_alive_sync (
        .clk(link_clk),
        .rst_n(link_rst_n),
        .d(core_alive_q),
        .q(core_alive_link)
    );

    wire link_connected = link_alive_q && core_alive_link;
    wire beat_accepted = src_tvalid && tready_q;
    wire beat_written = beat_accepted && link_connected && (!inside_q || keep_q);

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_alive_q <= 1'b0;
        end else begin
            link_alive_q <= core_alive_link;
        end
    end

    // A core reset reaches src_tready only through this register, so the
    // source and the port agree about every beat taken while it falls.
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            tready_q <= 1'b0;
        end else begin
            tready_q <= core_alive_link && !link_full_next;
        end
    end

    // inside-fragment bit
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            inside_q <= 1'b0;
        end else if (beat_accepted) begin
            inside_q <= !src_tlast;
        end
    end

    // A fragment that started while the core was away is dropped up to its tlast.
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            keep_q <= 1'b0;
        end else if (!link_connected) begin
            keep_q <= 1'b0;
        end else if (beat_accepted && !inside_q) begin
            keep_q <= 1'b1;
        end
    end

    assign src_tready = tready_q;

    // core side: handshake
    wire link_alive_core;

    evb_sync #(
        .RESET_VALUE(1'b1)
    ) u_link_alive_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(link_alive_q),
        .q(link_alive_core)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive_q <= 1'b0;
        end else if (!link_alive_core) begin
            core_alive_q <= 1'b1;
        end
    end

    wire core_connected = core_alive_q && link_alive_core;

    // FIFO
    wire [16:0] beat_data;
    wire        beat_empty;
    wire        beat_take;

    evb_src_fifo #(
        .DEPTH(FIFO_DEPTH)
    ) u_fifo (
        .wr_clk(link_clk),
        .wr_rst_n(link_rst_n),
        .scan_en(scan_en),
        .wr_clear(!link_connected),
        .wr_enable(beat_written),
        .wr_data({src_tlast, src_tdata}),
        .wr_full_next(link_full_next),
        .rd_clk(clk),
        .rd_rst_n(rst_n),
        .rd_clear(!core_connected),
        .rd_enable(beat_take),
        .rd_data(beat_data),
        .rd_empty(beat_empty)
    );

    // packer
    evb_src_packer #(
        .PORT(PORT)
    ) u_packer (
        .clk(clk),
        .rst_n(rst_n),
        .connected(core_connected),
        .beat_valid(core_connected && !beat_empty),
        .beat_data(beat_data[15:0]),
        .beat_last(beat_data[16]),
        .beat_take(beat_take),
        .hdr_request(hdr_request),
        .hdr_evn(hdr_evn),
        .hdr_grant(hdr_grant),
        .route_valid(route_valid),
        .route_port(route_port),
        .route_kind(route_kind),
        .route_desc(route_desc),
        .word_request(word_request),
        .word_straggler(word_straggler),
        .word_data(word_data),
        .word_beats(word_beats),
        .word_first(word_first),
        .word_last(word_last),
        .word_cut(word_cut),
        .word_desc(word_desc),
        .word_staged(word_staged),
        .count_error(count_error),
        .count_drop(count_drop)
    );

endmodule
