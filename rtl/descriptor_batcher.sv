// Groups exchange descriptors into batches and allocates batch slots and store entries.
module descriptor_batcher #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic                         scan_en,

    // DESCRIPTOR PORT
    input  logic                         desc_valid,
    output logic                         desc_ready,
    input  logic [96:0]                  desc_data,

    // CONFIGURATION
    input  logic                         cfg_stop,
    input  logic [15:0]                  cfg_batch_timeout,

    // STORE WRITE
    output logic                         write_valid,
    input  logic                         write_grant,
    output logic [7:0]                   write_entry,
    output logic [79:0]                  write_frames,

    // SCOREBOARD CLEAR
    output logic                         clear_valid,
    output logic [7:0]                   clear_entry,
    output logic [2:0]                   clear_slot,

    // SLOT TABLE
    output logic [BATCH_SLOTS-1:0][7:0]  slot_first,
    output logic [BATCH_SLOTS-1:0][6:0]  slot_count,
    output logic [BATCH_SLOTS-1:0][15:0] slot_tag,
    output logic                         close_valid,
    output logic [2:0]                   close_slot,
    output logic [7:0]                   close_outstanding,
    input  logic                         free_valid,
    input  logic [6:0]                   free_count,

    // STATE
    output logic [7:0]                   alloc_pointer,
    output logic                         alloc_wrapped,
    output logic                         batch_idle,
    output logic [2:0]                   slots_in_use
);
    localparam logic [2:0] LAST_SLOT = 3'(BATCH_SLOTS - 1);
    localparam logic [2:0] ALL_SLOTS = 3'(BATCH_SLOTS);

    logic        stop;
    logic [15:0] timeout;
    logic        allow;
    logic        head_valid;
    logic [96:0] head_data;
    logic        head_after_gap;
    logic        head_accepted;
    logic        head_holding;
    logic [2:0]  pending;
    logic        head_pop;

    logic        stage_valid;
    logic        stage_clk;
    logic [79:0] stage_frames;
    logic [15:0] stage_tag;
    logic        stage_last;
    logic        stage_starts_batch;
    logic        stage_take;
    logic        seen_any;
    logic [15:0] previous_tag;
    logic        previous_last;

    logic        open;
    logic [2:0]  open_slot;
    logic [6:0]  open_count;
    logic [7:0]  open_outstanding;
    logic [2:0]  next_slot;
    logic [2:0]  slots_used;
    logic [8:0]  entries_used;
    logic [15:0] timer;
    logic        timer_active;
    logic        timer_done;

    logic        stop_owed;
    logic        timer_expired;
    logic        stop_close;
    logic        tag_close;
    logic        open_batch;
    logic        append;
    logic        full_close;
    logic        close;
    logic [6:0]  final_count;
    logic [7:0]  final_outstanding;

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stop <= 1'b0;
            timeout <= '0;
        end else begin
            stop <= cfg_stop;
            timeout <= cfg_batch_timeout;
        end
    end

    // STOP
    // A stop is owed to the descriptors accepted before it: the batch that
    // holds the last of them closes once they are all in it, even if the
    // bit has been cleared since. The first descriptor accepted after the
    // clear is marked to start a batch, and that settles the stop. The one
    // that may transfer in the cycle the bit is written counts as accepted
    // before it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stop_owed <= 1'b0;
        end else begin
            stop_owed <= stop || (stop_owed && !head_accepted);
        end
    end

    // PORT
    // A descriptor is let in only when a store entry is certain to be free for
    // it, counting those already accepted and the one that may be on the pins.
    // Entries are counted a cycle after the write, from the clear request.
    // The stop bit acts here from the cycle it is written.
    assign allow = !cfg_stop
                && ({6'b0, pending} + {8'b0, stage_valid} + {8'b0, clear_valid} + entries_used) < 9'd256
                && (open || slots_used != ALL_SLOTS);

    port_fifo #(
        .WIDTH         (97),
        .DEPTH         (4),
        .PENDING_WIDTH (3)
    ) u_port (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .allow     (allow),
        .in_valid  (desc_valid),
        .in_ready  (desc_ready),
        .in_data   (desc_data),
        .out_valid (head_valid),
        .out_ready (stage_take),
        .out_data  (head_data),
        .push_mark ((timer_active && timer_done) || stop_owed),
        .out_mark  (head_after_gap),
        .accepted  (head_accepted),
        .holding   (head_holding),
        .pending   (pending)
    );

    // STAGE
    // The tag is compared with the previous descriptor's here, so the batch
    // decisions below look at one flag. A descriptor that came after a full
    // timeout or a stop also starts a batch, even if it waited for a slot
    // since.
    assign stage_take = !stage_valid || append;
    assign head_pop = head_valid && stage_take;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (head_pop),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_frames <= head_data[79:0];
        stage_tag <= head_data[95:80];
        stage_last <= head_data[96];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_starts_batch <= 1'b0;
            seen_any <= 1'b0;
            previous_tag <= '0;
            previous_last <= 1'b0;
        end else begin
            if (head_pop) begin
                stage_valid <= 1'b1;
                stage_starts_batch <= !seen_any || previous_last || head_after_gap || head_data[95:80] != previous_tag;
                seen_any <= 1'b1;
                previous_tag <= head_data[95:80];
                previous_last <= head_data[96];
            end else begin
                if (append) stage_valid <= 1'b0;
                if (open_batch) stage_starts_batch <= 1'b0;
            end
        end
    end

    // BATCH DECISIONS
    assign timer_expired = open && timer_active && timer_done && !stage_valid && !head_holding;
    assign stop_close = open && (stop || stop_owed) && !stage_valid && !head_holding;
    assign tag_close = open && stage_valid && stage_starts_batch;
    assign open_batch = !open && stage_valid && slots_used != ALL_SLOTS;
    assign write_valid = open && stage_valid && !stage_starts_batch;
    assign append = write_valid && write_grant;
    assign full_close = append && (open_count == 7'd63 || stage_last);
    assign close = timer_expired || stop_close || tag_close || full_close;
    assign final_count = open_count + 7'(append);
    assign final_outstanding = append ? open_outstanding + 8'd3 : open_outstanding;

    assign write_entry = alloc_pointer;
    assign write_frames = stage_frames;

    // OPEN BATCH
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            open <= 1'b0;
            open_slot <= '0;
            open_count <= '0;
            open_outstanding <= '0;
            next_slot <= '0;
            alloc_pointer <= '0;
            alloc_wrapped <= 1'b0;
        end else begin
            if (open_batch) begin
                open <= 1'b1;
                open_slot <= next_slot;
                open_count <= '0;
                open_outstanding <= '0;
                next_slot <= next_slot == LAST_SLOT ? 3'd0 : next_slot + 3'd1;
            end else if (close) begin
                open <= 1'b0;
            end else if (append) begin
                open_count <= final_count;
                open_outstanding <= final_outstanding;
            end

            if (append) begin
                alloc_pointer <= alloc_pointer + 8'd1;
                if (alloc_pointer == 8'd255) alloc_wrapped <= 1'b1;
            end
        end
    end

    // IDLE TIMER
    // The timer starts as a descriptor is taken from the pins. It runs out
    // after the timeout of idle cycles and one more, the cycle in which a
    // descriptor would already belong to the next batch. Its end is
    // registered a cycle ahead to keep the compare off the batch decisions.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            timer <= '0;
            timer_active <= 1'b0;
            timer_done <= 1'b0;
        end else begin
            if (head_accepted) begin
                timer <= timeout;
                timer_active <= timeout != '0;
                timer_done <= 1'b0;
            end else if (timer_active && !timer_done) begin
                timer <= timer - 16'd1;
                timer_done <= timer == 16'd1;
            end
        end
    end

    // SLOT TABLE
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < BATCH_SLOTS; slot++) begin
            if (open_batch && next_slot == 3'(slot)) begin
                slot_first[slot] <= alloc_pointer;
                slot_tag[slot] <= stage_tag;
            end
            if (close && open_slot == 3'(slot)) begin
                slot_count[slot] <= final_count;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= close;
        end
    end

    always_ff @(posedge clk) begin
        if (close) begin
            close_slot <= open_slot;
            close_outstanding <= final_outstanding;
        end
    end

    // SCOREBOARD CLEAR
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_valid <= 1'b0;
        end else begin
            clear_valid <= append;
        end
    end

    always_ff @(posedge clk) begin
        if (append) begin
            clear_entry <= alloc_pointer;
            clear_slot <= open_slot;
        end
    end

    // OCCUPANCY
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slots_used <= '0;
            entries_used <= '0;
            batch_idle <= 1'b0;
        end else begin
            slots_used <= slots_used + 3'(open_batch) - 3'(free_valid);
            entries_used <= entries_used + 9'(clear_valid) - (free_valid ? {2'b0, free_count} : 9'd0);
            batch_idle <= !open && slots_used == '0 && !stage_valid && !head_holding;
        end
    end

    assign slots_in_use = slots_used;
endmodule
