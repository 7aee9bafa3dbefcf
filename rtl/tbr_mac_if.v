// ----------------------------------------------------------------------------
// tbr_mac_if.v  MAC-ehs drain of both carriers' block buffers
// ----------------------------------------------------------------------------

module tbr_mac_if (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    input  wire        full0_valid,
    input  wire        full0_half,
    input  wire [2:0]  full0_process,
    input  wire [15:0] full0_size,
    input  wire        full1_valid,
    input  wire        full1_half,
    input  wire [2:0]  full1_process,
    input  wire [15:0] full1_size,

    output reg         drain0_valid,
    output reg         drain1_valid,
    output reg         drain_half,

    output reg         read0_enable,
    output reg         read1_enable,
    output reg         read_half,
    output reg  [9:0]  read_address,
    input  wire        read0_valid,
    input  wire [63:0] read0_data,
    input  wire        read1_valid,
    input  wire [63:0] read1_data,

    output reg         release0_valid,
    output reg         release1_valid,
    output wire        release_half,

    output reg         mac_valid,
    input  wire        mac_ready,
    output reg  [63:0] mac_data,
    output reg         mac_first,
    output reg         mac_last,
    output wire        mac_carrier,
    output reg  [2:0]  mac_process,
    output reg  [15:0] mac_size
);

    // Reads in flight plus words held must stay within the buffer depth
    localparam DEPTH = 8;

    integer i;
    genvar  k;

    // ========================================================================
    // Completion order of checked blocks
    // ========================================================================

    // One entry per full half, at most two per carrier
    reg [20:0] order_entry [0:3];
    reg [1:0]  order_write_pointer;
    reg [1:0]  order_read_pointer;
    reg [2:0]  order_count;

    wire [20:0] order_new0  = {1'b0, full0_half, full0_process, full0_size};
    wire [20:0] order_new1  = {1'b1, full1_half, full1_process, full1_size};
    wire [1:0]  order_next  = order_write_pointer + 2'd1;
    wire [2:0]  order_push  = {2'd0, full0_valid} + {2'd0, full1_valid};

    reg         active;
    wire        start       = ~active & (order_count != 3'd0);
    wire [20:0] order_head  = order_entry[order_read_pointer];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 4; i = i + 1)
                order_entry[i] <= 21'd0;
            order_write_pointer <= 2'd0;
            order_read_pointer  <= 2'd0;
            order_count         <= 3'd0;
        end else begin
            // Carrier 0 goes first when both complete in one cycle
            if (full0_valid)
                order_entry[order_write_pointer] <= order_new0;
            else if (full1_valid)
                order_entry[order_write_pointer] <= order_new1;

            if (full0_valid && full1_valid)
                order_entry[order_next] <= order_new1;

            order_write_pointer <= order_write_pointer + order_push[1:0];

            if (start)
                order_read_pointer <= order_read_pointer + 2'd1;

            order_count <= order_count + order_push - {2'd0, start};
        end
    end

    // ========================================================================
    // Block in drain
    // ========================================================================

    reg         active_carrier;
    reg         active_half;
    reg  [10:0] word_total;
    reg  [10:0] issue_count;
    reg  [10:0] return_count;
    reg  [3:0]  reserved;

    wire [15:0] head_size   = order_head[15:0];
    wire [10:0] head_words  = {1'b0, head_size[15:6]} + {10'd0, (head_size[5:0] != 6'd0)};

    wire        take        = ~mac_valid | mac_ready;
    wire        accepted    = mac_valid & mac_ready;
    wire        finished    = accepted & mac_last;
    wire        issue       = active & (issue_count != word_total) & (reserved != DEPTH);

    reg  [3:0]  data_count;
    wire        data_present = (data_count != 4'd0);
    wire        pop         = take & data_present;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            active         <= 1'b0;
            active_carrier <= 1'b0;
            active_half    <= 1'b0;
            word_total     <= 11'd0;
            issue_count    <= 11'd0;
            reserved       <= 4'd0;
        end else begin
            if (start) begin
                active         <= 1'b1;
                active_carrier <= order_head[20];
                active_half    <= order_head[19];
                word_total     <= head_words;
                issue_count    <= 11'd0;
            end else begin
                if (finished)
                    active <= 1'b0;
                if (issue)
                    issue_count <= issue_count + 11'd1;
            end

            reserved <= reserved + {3'd0, issue} - {3'd0, pop};
        end
    end

    // Buffer requests
    assign release_half = read_half;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drain0_valid   <= 1'b0;
            drain1_valid   <= 1'b0;
            drain_half     <= 1'b0;
            read0_enable   <= 1'b0;
            read1_enable   <= 1'b0;
            read_half      <= 1'b0;
            read_address   <= 10'd0;
            release0_valid <= 1'b0;
            release1_valid <= 1'b0;
        end else begin
            drain0_valid   <= start & ~order_head[20];
            drain1_valid   <= start & order_head[20];
            drain_half     <= order_head[19];
            read0_enable   <= issue & ~active_carrier;
            read1_enable   <= issue & active_carrier;
            read_half      <= active_half;
            read_address   <= issue_count[9:0];
            release0_valid <= finished & ~active_carrier;
            release1_valid <= finished & active_carrier;
        end
    end

    // ========================================================================
    // Word buffer
    // ========================================================================

    wire [65:0] data_entry [0:DEPTH-1];
    reg  [2:0]  data_write_pointer;
    reg  [2:0]  data_read_pointer;

    wire        returned      = active_carrier ? read1_valid : read0_valid;
    wire [63:0] returned_data = active_carrier ? read1_data : read0_data;
    wire        returned_first = (return_count == 11'd0);
    wire        returned_last  = (return_count == word_total - 11'd1);
    wire [65:0] data_head     = data_entry[data_read_pointer];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            return_count       <= 11'd0;
            data_write_pointer <= 3'd0;
            data_read_pointer  <= 3'd0;
            data_count         <= 4'd0;
        end else begin
            if (start)
                return_count <= 11'd0;
            else if (returned)
                return_count <= return_count + 11'd1;

            if (returned)
                data_write_pointer <= data_write_pointer + 3'd1;

            if (pop)
                data_read_pointer <= data_read_pointer + 3'd1;

            data_count <= data_count + {3'd0, returned} - {3'd0, pop};
        end
    end

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       entry_clock;

            tbr_clock_gate u_gate_entry (
                .clk       (clk),
                .enable    (returned && data_write_pointer == k),
                .test_mode (test_mode),
                .gated_clk (entry_clock)
            );

            reg [65:0] entry;

            always @(posedge entry_clock or negedge reset_n) begin
                if (!reset_n)
                    entry <= 66'd0;
                else
                    entry <= {returned_first, returned_last, returned_data};
            end

            assign data_entry[k] = entry;
        end
    endgenerate

    // ========================================================================
    // MAC port
    // ========================================================================

    assign mac_carrier = active_carrier;

    // mac_ready has to steer these registers in the cycle it is sampled,
    // because a word must change on the edge that transfers it.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mac_valid   <= 1'b0;
            mac_data    <= 64'd0;
            mac_first   <= 1'b0;
            mac_last    <= 1'b0;
            mac_process <= 3'd0;
            mac_size    <= 16'd0;
        end else begin
            if (take)
                mac_valid <= data_present;

            if (pop) begin
                mac_first <= data_head[65];
                mac_last  <= data_head[64];
                mac_data  <= data_head[63:0];
            end

            if (start) begin
                mac_process <= order_head[18:16];
                mac_size    <= head_size;
            end
        end
    end

endmodule
