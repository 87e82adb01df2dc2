// ---------------------------------------------------------------
// dpd_capture.v  capture FIFO, flush handshake and word packing
// ---------------------------------------------------------------
`default_nettype none

module dpd_capture (
    // sample side
    input  wire         clk_sample,
    input  wire         port_reset_sample,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         logic_reset_sample,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [63:0]  cap_data,

    // core side
    input  wire         clk_core,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         port_reset_core,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         logic_reset_core,
    input  wire         sample_reset_core,
    input  wire         arm,
    input  wire [10:0]  arm_count,
    output wire         capturing,
    output wire         flush_waiting,
    output wire         done,
    output wire         abandoned,
    output wire         mem_ce,
    output wire [7:0]   mem_addr,
    output wire [127:0] ref_wdata,
    output wire [127:0] fb_wdata
);

    // Flush handshake. A flush is one four-phase cycle of core_flush and
    // flush_ack. The core half stops popping and clears its read pointer at a
    // core reset or at a sample reset seen in the core domain, raises the
    // request while no acknowledgement is seen and no sample reset is seen,
    // and pops again one cycle after the cycle has ended. The sample half
    // clears its write pointer and holds cap_ready low while it sees the
    // request and, after its own reset, stays flushed until it has
    // acknowledged a request, so neither pointer moves while the other half
    // reads it.
    //
    // A core reset's flush is one cycle: in a core reset with no sample reset
    // seen, the request stays high once acknowledged and falls only after the
    // core logic is released, so cap_ready stays low from the sample half's
    // first sight of the request until that cycle has ended.
    //
    // Both halves must count the same cycle for a sample reset, or a second
    // flush would discard pairs accepted after the first. A sample reset holds
    // flush_ack high until four cycles after its end, which gives the handshake
    // a known state. While a sample reset is seen, the core drops any request
    // it sees acknowledged, and because clk_sample is the slower clock a
    // request raised before the acknowledgement reached the core has left the
    // sample synchronizer by the time flush_ack may fall. The sample half
    // counts no acknowledgement it raised before that. The core half keeps the
    // restart until an acknowledgement arrives more than one cycle after it has
    // seen the reset end, so it never counts the one raised at the start of
    // the reset.

    wire [3:0] read_gray_synced;
    wire [3:0] write_gray_synced;
    wire       core_flush_synced;
    wire       flush_ack_synced;

    reg        core_flush;
    reg        flush_ack;
    reg [3:0]  read_gray;
    reg [3:0]  write_gray;

    // ===============================================================
    // sample domain
    // ===============================================================
    dpd_sync u_sync_core_flush (
        .clk (clk_sample),
        .d   (core_flush),
        .q   (core_flush_synced)
    );

    dpd_sync #(
        .WIDTH (4)
    ) u_sync_read (
        .clk (clk_sample),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    // ---------------------------------------------------------------
    // sample flush state
    // ---------------------------------------------------------------
    reg       flush_pending;
    reg       flush_sample;
    reg [3:0] reset_tail;

    wire reset_window = port_reset_sample | (|reset_tail);
    wire acknowledge  = core_flush_synced & ~flush_ack;
    wire pending_next = reset_window | (flush_pending & ~acknowledge);

    always @(posedge clk_sample) begin
        if (port_reset_sample) begin
            reset_tail <= 4'b1111;
        end else begin
            reset_tail <= {reset_tail[2:0], 1'b0};
        end
    end

    always @(posedge clk_sample) begin
        flush_pending <= pending_next;
        flush_sample  <= port_reset_sample | core_flush_synced | pending_next;
    end

    always @(posedge clk_sample) begin
        if (reset_window) begin
            flush_ack <= 1'b1;
        end else begin
            flush_ack <= core_flush_synced & (flush_ack | ~pending_next);
        end
    end

    // ---------------------------------------------------------------
    // write pointer and full flag
    // ---------------------------------------------------------------
    reg [3:0] write_binary;
    reg       cap_ready_q;

    wire       push              = cap_valid & cap_ready;
    wire [3:0] write_binary_next = write_binary + {3'd0, push};
    wire [3:0] write_gray_next   = write_binary_next ^ {1'b0, write_binary_next[3:1]};
    wire       full_next         = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always @(posedge clk_sample) begin
        if (core_flush_synced) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
            cap_ready_q  <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_gray_next;
            cap_ready_q  <= ~full_next;
        end
    end

    assign cap_ready = cap_ready_q & ~port_reset_sample & ~flush_sample;

    // ---------------------------------------------------------------
    // storage
    // ---------------------------------------------------------------
    reg [63:0] storage [0:7];

    always @(posedge clk_sample) begin
        if (push) begin
            storage[write_binary[2:0]] <= cap_data;
        end
    end

    // ===============================================================
    // core domain
    // ===============================================================
    dpd_sync u_sync_flush_ack (
        .clk (clk_core),
        .d   (flush_ack),
        .q   (flush_ack_synced)
    );

    dpd_sync #(
        .WIDTH (4)
    ) u_sync_write (
        .clk (clk_core),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

    // ---------------------------------------------------------------
    // core flush state
    // ---------------------------------------------------------------
    reg core_restart;
    reg core_idle;
    reg sample_reset_late;

    wire flush_start   = logic_reset_core | sample_reset_core | sample_reset_late;
    wire start_request = core_restart & ~sample_reset_core;
    wire request_hold  = logic_reset_core & ~sample_reset_core & ~sample_reset_late;
    wire covered       = core_flush & flush_ack_synced & ~flush_start;
    wire core_busy     = flush_start | core_restart | core_flush | flush_ack_synced;

    // A request rises only while no acknowledgement is seen. Outside a core
    // reset any acknowledgement clears it, so the flush_ack that a sample reset
    // holds high also defines it. In a core reset with no sample reset seen,
    // an acknowledged request stays high until the reset ends, so the core
    // reset's flush is one cycle and the write pointer stays cleared for all
    // of it.
    always @(posedge clk_core) begin
        core_flush        <= (~flush_ack_synced & (core_flush | start_request)) | (core_flush & request_hold);
        core_restart      <= flush_start | (core_restart & ~covered);
        core_idle         <= ~core_busy;
        sample_reset_late <= sample_reset_core;
    end

    // A core reset shorter than the request's way to the sample half ends
    // before the sample half clears its write pointer. Until the core half
    // sees a request acknowledged in or after the core reset, flush_waiting
    // holds CAPTURE, so that no pair accepted after its handshake is
    // discarded by the reset's flush. A sample reset or a stopped clk_sample
    // prolongs the hold.
    reg  reset_flush;
    wire request_acknowledged = core_flush & flush_ack_synced;

    always @(posedge clk_core) begin
        reset_flush <= (reset_flush | logic_reset_core) & ~request_acknowledged;
    end

    assign flush_waiting = reset_flush & ~request_acknowledged;

    // ---------------------------------------------------------------
    // read pointer and pop
    // ---------------------------------------------------------------
    reg [3:0]  read_binary;
    reg        pop_valid;
    reg [63:0] pop_data;

    wire       empty            = read_gray == write_gray_synced;
    wire       pop              = core_idle & ~core_busy & ~empty;
    wire [3:0] read_binary_next = read_binary + {3'd0, pop};
    wire [3:0] read_gray_next   = read_binary_next ^ {1'b0, read_binary_next[3:1]};

    always @(posedge clk_core) begin
        if (core_busy) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_gray_next;
        end
    end

    always @(posedge clk_core) begin
        pop_valid <= pop;
    end

    // storage is stable here because the synchronized write pointer qualifies it
    always @(posedge clk_core) begin
        if (pop) begin
            pop_data <= storage[read_binary[2:0]];
        end
    end

    // ---------------------------------------------------------------
    // sample saturation
    // ---------------------------------------------------------------
    wire [15:0] ref_i = (pop_data[15:0]  == 16'h8000) ? 16'h8001 : pop_data[15:0];
    wire [15:0] ref_q = (pop_data[31:16] == 16'h8000) ? 16'h8001 : pop_data[31:16];
    wire [15:0] fb_i  = (pop_data[47:32] == 16'h8000) ? 16'h8001 : pop_data[47:32];
    wire [15:0] fb_q  = (pop_data[63:48] == 16'h8000) ? 16'h8001 : pop_data[63:48];

    wire [31:0] ref_sample = {ref_q, ref_i};
    wire [31:0] fb_sample  = {fb_q, fb_i};

    // ---------------------------------------------------------------
    // arming and sample count
    // ---------------------------------------------------------------
    reg        armed;
    reg [9:0]  sample_index;
    reg [10:0] remaining;

    wire       take = pop_valid & armed & ~arm & ~sample_reset_core;
    wire [1:0] slot = sample_index[1:0];
    wire       last = remaining == 11'd1;

    always @(posedge clk_core) begin
        if (logic_reset_core) begin
            armed <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
        end else if (sample_reset_core | (take & last)) begin
            armed <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (arm) begin
            sample_index <= 10'd0;
            remaining    <= arm_count;
        end else if (take) begin
            sample_index <= sample_index + 10'd1;
            remaining    <= remaining - 11'd1;
        end
    end

    assign capturing = armed;
    assign abandoned = armed & sample_reset_core;

    // ---------------------------------------------------------------
    // word packing
    // ---------------------------------------------------------------
    reg [31:0] ref_pack [0:2];
    reg [31:0] fb_pack  [0:2];

    always @(posedge clk_core) begin
        if (take & (slot != 2'd3)) begin
            ref_pack[slot] <= ref_sample;
            fb_pack[slot]  <= fb_sample;
        end
    end

    // slots above the current sample are zero in the last word
    wire [31:0] ref_slot_0 = (slot == 2'd0) ? ref_sample : ref_pack[0];
    wire [31:0] ref_slot_1 = (slot == 2'd1) ? ref_sample : (slot > 2'd1) ? ref_pack[1] : 32'd0;
    wire [31:0] ref_slot_2 = (slot == 2'd2) ? ref_sample : (slot > 2'd2) ? ref_pack[2] : 32'd0;
    wire [31:0] ref_slot_3 = (slot == 2'd3) ? ref_sample : 32'd0;
    wire [31:0] fb_slot_0  = (slot == 2'd0) ? fb_sample : fb_pack[0];
    wire [31:0] fb_slot_1  = (slot == 2'd1) ? fb_sample : (slot > 2'd1) ? fb_pack[1] : 32'd0;
    wire [31:0] fb_slot_2  = (slot == 2'd2) ? fb_sample : (slot > 2'd2) ? fb_pack[2] : 32'd0;
    wire [31:0] fb_slot_3  = (slot == 2'd3) ? fb_sample : 32'd0;

    // ---------------------------------------------------------------
    // write request
    // ---------------------------------------------------------------
    assign mem_ce    = take & ((slot == 2'd3) | last);
    assign mem_addr  = sample_index[9:2];
    assign ref_wdata = {ref_slot_3, ref_slot_2, ref_slot_1, ref_slot_0};
    assign fb_wdata  = {fb_slot_3, fb_slot_2, fb_slot_1, fb_slot_0};
    assign done      = take & last;

endmodule

`default_nettype wire
