// Zebrafish-EVB partial event builder, top level
module evb_top #(
    parameter SRC_FIFO_DEPTH = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         link_clk,
    input  wire         link_rst_n,

    input  wire [127:0] src_tdata,
    input  wire [7:0]   src_tvalid,
    output wire [7:0]   src_tready,
    input  wire [7:0]   src_tlast,

    output wire [63:0]  evt_tdata,
    output wire [7:0]   evt_tkeep,
    output wire         evt_tuser,
    output wire         evt_tlast,
    output wire         evt_tvalid,
    input  wire         evt_tready,

    output wire [63:0]  strag_tdata,
    output wire [7:0]   strag_tkeep,
    output wire         strag_tuser,
    output wire         strag_tlast,
    output wire         strag_tvalid,
    input  wire         strag_tready,

    input  wire [23:0]  abort_evn,
    input  wire         abort_valid,
    output wire         abort_ready,

    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,

    input  wire [263:0] trk_in,
    output wire [263:0] trk_out,

    output wire         axil_clk,
    input  wire         axil_rst_n,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    output wire [1:0]   axil_bresp,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    input  wire [11:0]  axil_araddr,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,
    output wire         axil_rvalid,
    input  wire         axil_rready
);

    // Scan chains are stitched by the flow.
    assign scan_out = 8'd0;

    // resets and register clock
    wire core_rst_sync_n;
    wire link_rst_sync_n;
    // The register block also samples its reset, for the configuration registers.
    /* verilator lint_off SYNCASYNCNET */
    wire axil_rst_sync_n;
    /* verilator lint_on SYNCASYNCNET */
    wire reg_clk;

    evb_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_rst_sync_n)
    );

    evb_reset_sync u_link_reset_sync (
        .clk(link_clk),
        .rst_in_n(link_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(link_rst_sync_n)
    );

    evb_clock_divider u_clock_divider (
        .core_clk(core_clk),
        .rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .reg_clk(reg_clk)
    );

    evb_reset_sync u_axil_reset_sync (
        .clk(reg_clk),
        .rst_in_n(axil_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(axil_rst_sync_n)
    );

    assign axil_clk = reg_clk;

    // track-summary bus
    evb_track_stage u_track_stage (
        .clk(core_clk),
        .trk_in(trk_in),
        .trk_out(trk_out)
    );

    // source ports
    wire [7:0]   port_hdr_request;
    wire [191:0] port_hdr_evn;
    wire [7:0]   port_hdr_grant;
    wire [7:0]   port_word_request;
    wire [7:0]   port_word_straggler;
    wire [511:0] port_word_data;
    wire [15:0]  port_word_beats;
    wire [7:0]   port_word_first;
    wire [7:0]   port_word_last;
    wire [7:0]   port_word_cut;
    wire [47:0]  port_word_desc;
    wire [7:0]   port_word_staged;
    wire [7:0]   port_error;
    wire [7:0]   port_drop;

    wire         route_valid;
    wire [2:0]   route_port;
    wire [1:0]   route_kind;
    wire [5:0]   route_desc;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_src
            evb_src_port #(
                .PORT(port),
                .FIFO_DEPTH(SRC_FIFO_DEPTH)
            ) u_src_port (
                .link_clk(link_clk),
                .link_rst_n(link_rst_sync_n),
                .src_tdata(src_tdata[16*port +: 16]),
                .src_tvalid(src_tvalid[port]),
                .src_tready(src_tready[port]),
                .src_tlast(src_tlast[port]),
                .clk(core_clk),
                .rst_n(core_rst_sync_n),
                .scan_en(scan_en),
                .hdr_request(port_hdr_request[port]),
                .hdr_evn(port_hdr_evn[24*port +: 24]),
                .hdr_grant(port_hdr_grant[port]),
                .route_valid(route_valid),
                .route_port(route_port),
                .route_kind(route_kind),
                .route_desc(route_desc),
                .word_request(port_word_request[port]),
                .word_straggler(port_word_straggler[port]),
                .word_data(port_word_data[64*port +: 64]),
                .word_beats(port_word_beats[2*port +: 2]),
                .word_first(port_word_first[port]),
                .word_last(port_word_last[port]),
                .word_cut(port_word_cut[port]),
                .word_desc(port_word_desc[6*port +: 6]),
                .word_staged(port_word_staged[port]),
                .count_error(port_error[port]),
                .count_drop(port_drop[port])
            );
        end
    endgenerate

    // ingress arbiter
    wire         hdr_valid;
    wire         hdr_ready;
    wire [2:0]   hdr_port;
    wire [23:0]  hdr_evn;

    wire         wr_valid;
    wire [2:0]   wr_port;
    wire [5:0]   wr_desc;
    wire [63:0]  wr_data;
    wire [1:0]   wr_beats;
    wire         wr_first;
    wire         wr_last;
    wire         wr_straggler;
    wire         wr_cancel;
    wire [7:0]   wr_port_ready;

    evb_ingress_arbiter u_ingress_arbiter (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .port_hdr_request(port_hdr_request),
        .port_hdr_evn(port_hdr_evn),
        .port_hdr_grant(port_hdr_grant),
        .port_word_request(port_word_request),
        .port_word_straggler(port_word_straggler),
        .port_word_data(port_word_data),
        .port_word_beats(port_word_beats),
        .port_word_first(port_word_first),
        .port_word_last(port_word_last),
        .port_word_cut(port_word_cut),
        .port_word_desc(port_word_desc),
        .port_word_staged(port_word_staged),
        .hdr_valid(hdr_valid),
        .hdr_ready(hdr_ready),
        .hdr_port(hdr_port),
        .hdr_evn(hdr_evn),
        .route_valid(route_valid),
        .route_port(route_port),
        .route_kind(route_kind),
        .wr_valid(wr_valid),
        .wr_port(wr_port),
        .wr_desc(wr_desc),
        .wr_data(wr_data),
        .wr_beats(wr_beats),
        .wr_first(wr_first),
        .wr_last(wr_last),
        .wr_straggler(wr_straggler),
        .wr_cancel(wr_cancel),
        .wr_port_ready(wr_port_ready)
    );

    // lookup
    wire         ap_valid;
    wire [5:0]   ap_desc;
    wire [63:0]  ap_select;
    wire [2:0]   ap_port;
    wire [8:0]   ap_first;
    wire [8:0]   ap_last;
    wire [9:0]   ap_pages;
    wire         ap_cancel;
    wire [1:0]   ap_kind;
    wire [8:0]   ap_head;
    wire         ap_head_valid;

    wire         rl_valid;
    wire         rl_ready;
    wire [5:0]   rl_desc;
    wire [23:0]  rl_evn;
    wire [7:0]   rl_mask;
    wire [7:0]   rl_enable;
    wire         rl_timeout;
    wire [8:0]   rl_head;
    wire [8:0]   rl_tail;
    wire [9:0]   rl_pages;
    wire         rl_done;
    wire [5:0]   rl_done_desc;

    wire         fc_valid;
    wire         fc_ready;
    wire [8:0]   fc_head;
    wire [8:0]   fc_tail;
    wire [9:0]   fc_pages;

    wire [7:0]   cfg_source_enable;
    wire [9:0]   cfg_timeout;

    wire         cnt_fragment_in;
    wire         cnt_event_sent;
    wire         cnt_event_timeout;
    wire         cnt_abort;
    wire         cnt_abort_late;
    wire         cnt_drop;
    wire         decision_valid;
    wire [15:0]  decision_cycles;
    wire [6:0]   free_descriptors;

    evb_lookup u_lookup (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .hdr_valid(hdr_valid),
        .hdr_ready(hdr_ready),
        .hdr_port(hdr_port),
        .hdr_evn(hdr_evn),
        .abort_evn(abort_evn),
        .abort_valid(abort_valid),
        .abort_ready(abort_ready),
        .route_valid(route_valid),
        .route_port(route_port),
        .route_kind(route_kind),
        .route_desc(route_desc),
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
        .fc_valid(fc_valid),
        .fc_ready(fc_ready),
        .fc_head(fc_head),
        .fc_tail(fc_tail),
        .fc_pages(fc_pages),
        .cfg_source_enable(cfg_source_enable),
        .cfg_timeout(cfg_timeout),
        .port_drop(port_drop),
        .cnt_fragment_in(cnt_fragment_in),
        .cnt_event_sent(cnt_event_sent),
        .cnt_event_timeout(cnt_event_timeout),
        .cnt_abort(cnt_abort),
        .cnt_abort_late(cnt_abort_late),
        .cnt_drop(cnt_drop),
        .decision_valid(decision_valid),
        .decision_cycles(decision_cycles),
        .free_descriptors(free_descriptors)
    );

    // buffer
    wire         cnt_straggler_sent;
    wire         cnt_word_written;
    wire         cnt_word_read;
    wire         read_latency_valid;
    wire [3:0]   read_latency;
    wire [9:0]   free_pages;

    evb_buffer u_buffer (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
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
        .fc_valid(fc_valid),
        .fc_ready(fc_ready),
        .fc_head(fc_head),
        .fc_tail(fc_tail),
        .fc_pages(fc_pages),
        .evt_tdata(evt_tdata),
        .evt_tkeep(evt_tkeep),
        .evt_tuser(evt_tuser),
        .evt_tlast(evt_tlast),
        .evt_tvalid(evt_tvalid),
        .evt_tready(evt_tready),
        .strag_tdata(strag_tdata),
        .strag_tkeep(strag_tkeep),
        .strag_tuser(strag_tuser),
        .strag_tlast(strag_tlast),
        .strag_tvalid(strag_tvalid),
        .strag_tready(strag_tready),
        .cnt_straggler_sent(cnt_straggler_sent),
        .cnt_word_written(cnt_word_written),
        .cnt_word_read(cnt_word_read),
        .read_latency_valid(read_latency_valid),
        .read_latency(read_latency),
        .free_pages(free_pages)
    );

    // counters and registers
    wire [3:0]   counter_index;
    wire [31:0]  counter_data;

    evb_counters u_counters (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .cnt_fragment_in(cnt_fragment_in),
        .cnt_event_sent(cnt_event_sent),
        .cnt_event_timeout(cnt_event_timeout),
        .cnt_abort(cnt_abort),
        .cnt_abort_late(cnt_abort_late),
        .cnt_drop(cnt_drop),
        .decision_valid(decision_valid),
        .decision_cycles(decision_cycles),
        .free_descriptors(free_descriptors),
        .cnt_straggler_sent(cnt_straggler_sent),
        .cnt_word_written(cnt_word_written),
        .cnt_word_read(cnt_word_read),
        .read_latency_valid(read_latency_valid),
        .read_latency(read_latency),
        .free_pages(free_pages),
        .port_error(port_error),
        .port_drop(port_drop),
        .read_index(counter_index),
        .read_data(counter_data)
    );

    evb_regs u_regs (
        .clk(reg_clk),
        .rst_n(axil_rst_sync_n),
        .axil_awaddr(axil_awaddr),
        .axil_awvalid(axil_awvalid),
        .axil_awready(axil_awready),
        .axil_wdata(axil_wdata),
        .axil_wstrb(axil_wstrb),
        .axil_wvalid(axil_wvalid),
        .axil_wready(axil_wready),
        .axil_bresp(axil_bresp),
        .axil_bvalid(axil_bvalid),
        .axil_bready(axil_bready),
        .axil_araddr(axil_araddr),
        .axil_arvalid(axil_arvalid),
        .axil_arready(axil_arready),
        .axil_rdata(axil_rdata),
        .axil_rresp(axil_rresp),
        .axil_rvalid(axil_rvalid),
        .axil_rready(axil_rready),
        .cfg_source_enable(cfg_source_enable),
        .cfg_timeout(cfg_timeout),
        .counter_index(counter_index),
        .counter_data(counter_data)
    );

endmodule
