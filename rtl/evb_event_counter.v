// 32-bit counter in four 8-bit segments, for the status counters.
// The lowest segment adds the step, and a segment above it advances when the
// lowest one carries and every segment in between is all ones. Those all-ones
// flags are registers, so no carry ripples through more than one segment and
// the count is still exact in every cycle.
module evb_event_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [31:0]           count
);

    reg        ones_1;
    reg        ones_2;

    wire [8:0] low_sum = {1'b0, count[7:0]} + {{(9 - STEP_WIDTH){1'b0}}, step};
    wire       carry   = low_sum[8];
    wire       step_1  = carry;
    wire       step_2  = carry && ones_1;
    wire       step_3  = carry && ones_1 && ones_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count  <= 32'd0;
            ones_1 <= 1'b0;
            ones_2 <= 1'b0;
        end else begin
            count[7:0]   <= low_sum[7:0];
            count[15:8]  <= count[15:8] + {7'd0, step_1};
            count[23:16] <= count[23:16] + {7'd0, step_2};
            count[31:24] <= count[31:24] + {7'd0, step_3};
            ones_1       <= step_1 ? (count[15:8] == 8'hFE) : (count[15:8] == 8'hFF);
            ones_2       <= step_2 ? (count[23:16] == 8'hFE) : (count[23:16] == 8'hFF);
        end
    end

endmodule
