// Event, fragment and error counters, latency monitors and status, on core_clk.
// The strobes are registered where they arrive, so every counter lags its
// unit by one cycle. The register block reads through read_index.
module evb_counters (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cnt_fragment_in,
    input  wire        cnt_event_sent,
    input  wire        cnt_event_timeout,
    input  wire        cnt_abort,
    input  wire        cnt_abort_late,
    input  wire        cnt_drop,
    input  wire        decision_valid,
    input  wire [15:0] decision_cycles,
    input  wire [6:0]  free_descriptors,

    input  wire        cnt_straggler_sent,
    input  wire        cnt_word_written,
    input  wire        cnt_word_read,
    input  wire        read_latency_valid,
    input  wire [3:0]  read_latency,
    input  wire [9:0]  free_pages,

    input  wire [7:0]  port_error,
    input  wire [7:0]  port_drop,

    input  wire [3:0]  read_index,
    output reg  [31:0] read_data
);

    // strobes
    reg       fragment_in_q;
    reg       event_sent_q;
    reg       event_timeout_q;
    reg       abort_q;
    reg       abort_late_q;
    reg       straggler_sent_q;
    reg       word_written_q;
    reg       word_read_q;
    reg [3:0] drop_add_q;
    reg [3:0] error_add_q;

    wire [3:0] drop_sum = {3'd0, cnt_drop} + {3'd0, port_drop[0]} + {3'd0, port_drop[1]} + {3'd0, port_drop[2]}
                        + {3'd0, port_drop[3]} + {3'd0, port_drop[4]} + {3'd0, port_drop[5]} + {3'd0, port_drop[6]}
                        + {3'd0, port_drop[7]};
    wire [3:0] error_sum = {3'd0, port_error[0]} + {3'd0, port_error[1]} + {3'd0, port_error[2]} + {3'd0, port_error[3]}
                         + {3'd0, port_error[4]} + {3'd0, port_error[5]} + {3'd0, port_error[6]} + {3'd0, port_error[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_in_q <= 1'b0;
            event_sent_q <= 1'b0;
            event_timeout_q <= 1'b0;
            abort_q <= 1'b0;
            abort_late_q <= 1'b0;
            straggler_sent_q <= 1'b0;
            word_written_q <= 1'b0;
            word_read_q <= 1'b0;
            drop_add_q <= 4'd0;
            error_add_q <= 4'd0;
        end else begin
            fragment_in_q <= cnt_fragment_in;
            event_sent_q <= cnt_event_sent;
            event_timeout_q <= cnt_event_timeout;
            abort_q <= cnt_abort;
            abort_late_q <= cnt_abort_late;
            straggler_sent_q <= cnt_straggler_sent;
            word_written_q <= cnt_word_written;
            word_read_q <= cnt_word_read;
            drop_add_q <= drop_sum;
            error_add_q <= error_sum;
        end
    end

    // counters
    // A plain 32-bit increment rippled through cells spread over the block,
    // 12.8 ns at placement, so each counter is built in segments.
    wire [31:0] events_sent_q;
    wire [31:0] events_timeout_q;
    wire [31:0] fragments_in_q;
    wire [31:0] stragglers_sent_q;
    wire [31:0] fragments_dropped_q;
    wire [31:0] aborts_q;
    wire [31:0] aborts_late_q;
    wire [31:0] errors_q;
    wire [31:0] words_written_q;
    wire [31:0] words_read_q;

    evb_event_counter u_events_sent (
        .clk  (clk),
        .rst_n(rst_n),
        .step (event_sent_q),
        .count(events_sent_q)
    );

    evb_event_counter u_events_timeout (
        .clk  (clk),
        .rst_n(rst_n),
        .step (event_timeout_q),
        .count(events_timeout_q)
    );

    evb_event_counter u_fragments_in (
        .clk  (clk),
        .rst_n(rst_n),
        .step (fragment_in_q),
        .count(fragments_in_q)
    );

    evb_event_counter u_stragglers_sent (
        .clk  (clk),
        .rst_n(rst_n),
        .step (straggler_sent_q),
        .count(stragglers_sent_q)
    );

    evb_event_counter #(.STEP_WIDTH(4)) u_fragments_dropped (
        .clk  (clk),
        .rst_n(rst_n),
        .step (drop_add_q),
        .count(fragments_dropped_q)
    );

    evb_event_counter u_aborts (
        .clk  (clk),
        .rst_n(rst_n),
        .step (abort_q),
        .count(aborts_q)
    );

    evb_event_counter u_aborts_late (
        .clk  (clk),
        .rst_n(rst_n),
        .step (abort_late_q),
        .count(aborts_late_q)
    );

    evb_event_counter #(.STEP_WIDTH(4)) u_errors (
        .clk  (clk),
        .rst_n(rst_n),
        .step (error_add_q),
        .count(errors_q)
    );

    evb_event_counter u_words_written (
        .clk  (clk),
        .rst_n(rst_n),
        .step (word_written_q),
        .count(words_written_q)
    );

    evb_event_counter u_words_read (
        .clk  (clk),
        .rst_n(rst_n),
        .step (word_read_q),
        .count(words_read_q)
    );

    // latency monitors
    reg [15:0] decision_max_q;
    reg [3:0] read_latency_max_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_max_q <= 16'd0;
        end else if (decision_valid && (decision_cycles > decision_max_q)) begin
            decision_max_q <= decision_cycles;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_latency_max_q <= 4'd0;
        end else if (read_latency_valid && (read_latency > read_latency_max_q)) begin
            read_latency_max_q <= read_latency;
        end
    end

    // status
    reg       running_q;
    reg [9:0] free_pages_q;
    reg [6:0] free_descriptors_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            free_pages_q <= 10'd0;
            free_descriptors_q <= 7'd0;
        end else begin
            running_q <= 1'b1;
            free_pages_q <= free_pages;
            free_descriptors_q <= free_descriptors;
        end
    end

    // read port, register word addresses 0x00C to 0x03C
    always @* begin
        case (read_index)
            4'd3: read_data = {running_q, 8'd0, free_descriptors_q, 6'd0, free_pages_q};
            4'd4: read_data = events_sent_q;
            4'd5: read_data = events_timeout_q;
            4'd6: read_data = fragments_in_q;
            4'd7: read_data = stragglers_sent_q;
            4'd8: read_data = fragments_dropped_q;
            4'd9: read_data = aborts_q;
            4'd10: read_data = aborts_late_q;
            4'd11: read_data = errors_q;
            4'd12: read_data = words_written_q;
            4'd13: read_data = words_read_q;
            4'd14: read_data = {16'd0, decision_max_q};
            4'd15: read_data = {28'd0, read_latency_max_q};
            default: read_data = 32'd0;
        endcase
    end

endmodule
