// Configuration, status and event counters of the core domain, with the core side of the register crossing.
module control_registers #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        ring_reset_n,          // ring reset seen in this domain
    input  logic        scan_en,

    // CROSSING
    input  logic        crossing_request,
    input  logic        crossing_write,
    input  logic [15:0] crossing_address,
    input  logic [23:0] crossing_write_data,
    output logic        crossing_acknowledge,
    output logic [31:0] crossing_read_data,
    output logic        crossing_error,

    // CONFIGURATION
    output logic        cfg_stop,
    output logic [15:0] cfg_batch_timeout,
    output logic [7:0]  cfg_read_lead_a,
    output logic [7:0]  cfg_read_lead_b,
    output logic [23:0] cfg_axi_attr,
    output logic        cfg_inject_single,
    output logic        cfg_inject_double,
    input  logic        inject_taken,

    // BATCH STATUS
    input  logic        stat_valid,
    output logic        stat_ready,
    input  logic [15:0] stat_tag,
    input  logic [6:0]  stat_count,
    input  logic        stat_read_error,
    input  logic        stat_write_error,
    input  logic        stat_data_error,
    input  logic [63:0] stat_read_mask,
    input  logic [63:0] stat_data_mask,

    // STATE AND EVENTS
    input  logic        copy_idle,
    input  logic        batch_idle,
    input  logic [2:0]  slots_in_use,
    input  logic        ev_exchange_committed,
    input  logic        ev_batch_committed,
    input  logic        ev_read_error,
    input  logic        ev_write_error,
    input  logic [3:0]  ev_ecc_corrected,
    input  logic [3:0]  ev_ecc_uncorrectable,
    input  logic        ev_stale_ack
);

    localparam int COUNT_WIDTH = $clog2(BATCH_SLOTS + 1);

    typedef enum logic [1:0] {
        CROSSING_IDLE,
        CROSSING_BUSY,
        CROSSING_ACKNOWLEDGE
    } crossing_state_t;

    typedef enum logic [4:0] {
        SELECT_ID                = 5'd0,
        SELECT_CONTROL           = 5'd1,
        SELECT_STATUS            = 5'd2,
        SELECT_READ_LEAD         = 5'd3,
        SELECT_BATCH_TIMEOUT     = 5'd4,
        SELECT_AXI_ATTR          = 5'd5,
        SELECT_ECC_INJECT        = 5'd6,
        SELECT_EXCHANGES         = 5'd8,
        SELECT_BATCHES           = 5'd9,
        SELECT_READ_ERRORS       = 5'd10,
        SELECT_WRITE_ERRORS      = 5'd11,
        SELECT_ECC_CORRECTED     = 5'd12,
        SELECT_ECC_UNCORRECTABLE = 5'd13,
        SELECT_STALE_ACKS        = 5'd14,
        SELECT_BSTAT_HEAD        = 5'd16,
        SELECT_READ_MASK_LO      = 5'd17,
        SELECT_READ_MASK_HI      = 5'd18,
        SELECT_DATA_MASK_LO      = 5'd19,
        SELECT_DATA_MASK_HI      = 5'd20,
        SELECT_BSTAT_POP         = 5'd21
    } select_t;

    // REQUEST SYNCHRONIZER
    logic request_synchronized;

    bit_synchronizer request_synchronizer (
        .clk      (clk),
        .data_in  (crossing_request),
        .data_out (request_synchronized)
    );

    // CROSSING HANDSHAKE
    // The handshake is reset by the ring reset only. A core reset never
    // clears it halfway; it turns the access in progress into an error
    // instead, and a request seen during the core reset is answered with an
    // error without being performed.
    crossing_state_t crossing_state;
    logic            capture;
    logic            result_valid;
    logic            result_error;
    logic [31:0]     result_data;

    assign capture = (crossing_state == CROSSING_IDLE) & request_synchronized & reset_n;

    always_ff @(posedge clk) begin
        if (!ring_reset_n) begin
            crossing_state <= CROSSING_IDLE;
            crossing_acknowledge <= 1'b0;
        end else begin
            case (crossing_state)
                CROSSING_IDLE: begin
                    if (request_synchronized && reset_n) begin
                        crossing_state <= CROSSING_BUSY;
                    end else if (request_synchronized) begin
                        crossing_state <= CROSSING_ACKNOWLEDGE;
                        crossing_acknowledge <= 1'b1;
                    end
                end
                CROSSING_BUSY: begin
                    if (!reset_n || result_valid) begin
                        crossing_state <= CROSSING_ACKNOWLEDGE;
                        crossing_acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_synchronized) begin
                        crossing_state <= CROSSING_IDLE;
                        crossing_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (crossing_state == CROSSING_IDLE && request_synchronized && !reset_n) begin
            crossing_error <= 1'b1;
            crossing_read_data <= 32'd0;
        end else if (crossing_state == CROSSING_BUSY && !reset_n) begin
            crossing_error <= 1'b1;
            crossing_read_data <= 32'd0;
        end else if (crossing_state == CROSSING_BUSY && result_valid) begin
            crossing_error <= result_error;
            crossing_read_data <= result_data;
        end
    end

    // ACCESS CAPTURE
    logic        access_valid;
    logic        access_write;
    logic [15:0] access_address;
    logic [23:0] access_write_data;

    always_ff @(posedge clk) begin
        if (!reset_n || !ring_reset_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= capture;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            access_write <= crossing_write;
            access_address <= crossing_address;
            access_write_data <= crossing_write_data;
        end
    end

    // ADDRESS DECODE
    logic        decode_valid;
    logic        decode_write;
    logic        decode_error;
    select_t     decode_select;
    logic [23:0] decode_write_data;
    logic        known;
    logic        read_only;
    logic        write_only;

    always_comb begin
        known = (access_address[1:0] == 2'b00) && (access_address[15:7] == 9'd0);
        read_only = 1'b0;
        write_only = 1'b0;
        case (access_address[6:2])
            SELECT_ID,
            SELECT_STATUS,
            SELECT_EXCHANGES,
            SELECT_BATCHES,
            SELECT_READ_ERRORS,
            SELECT_WRITE_ERRORS,
            SELECT_ECC_CORRECTED,
            SELECT_ECC_UNCORRECTABLE,
            SELECT_STALE_ACKS,
            SELECT_BSTAT_HEAD,
            SELECT_READ_MASK_LO,
            SELECT_READ_MASK_HI,
            SELECT_DATA_MASK_LO,
            SELECT_DATA_MASK_HI: read_only = 1'b1;
            SELECT_CONTROL,
            SELECT_READ_LEAD,
            SELECT_BATCH_TIMEOUT,
            SELECT_AXI_ATTR,
            SELECT_ECC_INJECT: ;
            SELECT_BSTAT_POP: write_only = 1'b1;
            default: known = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n || !ring_reset_n) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            decode_write <= access_write;
            decode_error <= ~known | (access_write & read_only) | (~access_write & write_only);
            decode_select <= select_t'(access_address[6:2]);
            decode_write_data <= access_write_data;
        end
    end

    // WRITE ENABLES
    logic register_write;
    logic write_control;
    logic write_read_lead;
    logic write_batch_timeout;
    logic write_axi_attr;
    logic write_ecc_inject;
    logic write_pop;

    assign register_write = decode_valid & decode_write & ~decode_error;
    assign write_control = register_write & (decode_select == SELECT_CONTROL);
    assign write_read_lead = register_write & (decode_select == SELECT_READ_LEAD);
    assign write_batch_timeout = register_write & (decode_select == SELECT_BATCH_TIMEOUT);
    assign write_axi_attr = register_write & (decode_select == SELECT_AXI_ATTR);
    assign write_ecc_inject = register_write & (decode_select == SELECT_ECC_INJECT);
    assign write_pop = register_write & (decode_select == SELECT_BSTAT_POP);

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_stop <= 1'b0;
            cfg_read_lead_a <= 8'h28;
            cfg_read_lead_b <= 8'h28;
            cfg_batch_timeout <= 16'h0400;
            cfg_axi_attr <= 24'h00_3003;
        end else begin
            if (write_control) begin
                cfg_stop <= decode_write_data[0];
            end
            if (write_read_lead) begin
                cfg_read_lead_a <= decode_write_data[7:0];
                cfg_read_lead_b <= decode_write_data[15:8];
            end
            if (write_batch_timeout) begin
                cfg_batch_timeout <= decode_write_data[15:0];
            end
            if (write_axi_attr) begin
                cfg_axi_attr <= decode_write_data[23:0] & 24'hF7_FF7F;
            end
        end
    end

    // A write in the same cycle as inject_taken arms again, since the
    // taken error belonged to the earlier setting.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_inject_single <= 1'b0;
            cfg_inject_double <= 1'b0;
        end else if (write_ecc_inject) begin
            cfg_inject_single <= decode_write_data[0];
            cfg_inject_double <= decode_write_data[1];
        end else if (inject_taken) begin
            cfg_inject_single <= 1'b0;
            cfg_inject_double <= 1'b0;
        end
    end

    // EVENT REGISTERS
    logic       event_exchange;
    logic       event_batch;
    logic       event_read_error;
    logic       event_write_error;
    logic [3:0] event_corrected;
    logic [3:0] event_uncorrectable;
    logic       event_stale_ack;
    logic       idle;
    logic [2:0] slots;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_exchange <= 1'b0;
            event_batch <= 1'b0;
            event_read_error <= 1'b0;
            event_write_error <= 1'b0;
            event_corrected <= 4'd0;
            event_uncorrectable <= 4'd0;
            event_stale_ack <= 1'b0;
            idle <= 1'b0;
            slots <= 3'd0;
        end else begin
            event_exchange <= ev_exchange_committed;
            event_batch <= ev_batch_committed;
            event_read_error <= ev_read_error;
            event_write_error <= ev_write_error;
            event_corrected <= ev_ecc_corrected;
            event_uncorrectable <= ev_ecc_uncorrectable;
            event_stale_ack <= ev_stale_ack;
            idle <= copy_idle & batch_idle;
            slots <= slots_in_use;
        end
    end

    // COUNTERS
    // The low byte takes the event count and its carry enables the upper
    // incrementer, which is built in parallel, to keep the carry chain short.
    localparam int EXCHANGES = 0;
    localparam int BATCHES = 1;
    localparam int READ_ERRORS = 2;
    localparam int WRITE_ERRORS = 3;
    localparam int ECC_CORRECTED = 4;
    localparam int ECC_UNCORRECTABLE = 5;
    localparam int STALE_ACKS = 6;

    logic [3:0]  counter_increment [7];
    logic [31:0] counter [7];

    assign counter_increment[EXCHANGES] = {3'd0, event_exchange};
    assign counter_increment[BATCHES] = {3'd0, event_batch};
    assign counter_increment[READ_ERRORS] = {3'd0, event_read_error};
    assign counter_increment[WRITE_ERRORS] = {3'd0, event_write_error};
    assign counter_increment[ECC_CORRECTED] = event_corrected;
    assign counter_increment[ECC_UNCORRECTABLE] = event_uncorrectable;
    assign counter_increment[STALE_ACKS] = {3'd0, event_stale_ack};

    for (genvar index = 0; index < 7; index++) begin : g_counter
        logic [8:0] low_sum;

        assign low_sum = {1'b0, counter[index][7:0]} + {5'd0, counter_increment[index]};

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                counter[index] <= 32'd0;
            end else begin
                counter[index][7:0] <= low_sum[7:0];
                if (low_sum[8]) begin
                    counter[index][31:8] <= counter[index][31:8] + 24'd1;
                end
            end
        end
    end

    // STATUS QUEUE
    // Slot 0 is the head. A pop shifts the records down by one, and a push
    // writes the first free slot after that shift.
    typedef struct packed {
        logic [3:0]  sequence_number;
        logic [2:0]  errors;
        logic [6:0]  count;
        logic [15:0] tag;
        logic [63:0] read_mask;
        logic [63:0] data_mask;
    } record_t;

    record_t                record [BATCH_SLOTS];
    record_t                new_record;
    logic [COUNT_WIDTH-1:0] record_total;
    logic [COUNT_WIDTH-1:0] record_total_next;
    logic [3:0]             push_sequence;
    logic                   queue_push;
    logic                   queue_pop;
    logic                   queue_empty;
    logic                   queue_full;

    assign queue_push = stat_valid & stat_ready;
    assign queue_empty = (record_total == '0);
    assign queue_full = (record_total == COUNT_WIDTH'(BATCH_SLOTS));

    assign new_record.sequence_number = push_sequence;
    assign new_record.errors = {stat_data_error, stat_write_error, stat_read_error};
    assign new_record.count = stat_count;
    assign new_record.tag = stat_tag;
    assign new_record.read_mask = stat_read_mask;
    assign new_record.data_mask = stat_data_mask;

    always_comb begin
        record_total_next = record_total;
        if (queue_push && !queue_pop) begin
            record_total_next = record_total + 1'b1;
        end else if (queue_pop && !queue_push) begin
            record_total_next = record_total - 1'b1;
        end
    end

    // The pop is taken one cycle after the match. Only a pop changes a
    // non-empty head, so the match still holds then.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_pop <= 1'b0;
        end else begin
            queue_pop <= write_pop & ~queue_empty & (decode_write_data[3:0] == record[0].sequence_number);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            record_total <= '0;
            push_sequence <= 4'd0;
            stat_ready <= 1'b0;
        end else begin
            record_total <= record_total_next;
            if (queue_push) begin
                push_sequence <= push_sequence + 4'd1;
            end
            stat_ready <= (record_total_next != COUNT_WIDTH'(BATCH_SLOTS));
        end
    end

    for (genvar slot = 0; slot < BATCH_SLOTS; slot++) begin : g_record
        logic    write_new;
        logic    shift_in;
        logic    slot_clock;
        record_t slot_next;
        record_t slot_record;

        assign write_new = queue_push && (record_total_next == COUNT_WIDTH'(slot + 1));

        if (slot < BATCH_SLOTS - 1) begin : g_shift
            assign shift_in = queue_pop;
            assign slot_next = write_new ? new_record : record[slot+1];
        end else begin : g_last
            assign shift_in = 1'b0;
            assign slot_next = new_record;
        end

        clock_gate record_gate (
            .clk         (clk),
            .enable      (write_new | shift_in),
            .test_enable (scan_en),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            slot_record <= slot_next;
        end

        assign record[slot] = slot_record;
    end

    // READ MUX
    logic [31:0] read_value;
    logic [31:0] head_word;
    logic [63:0] head_read_mask;
    logic [63:0] head_data_mask;

    assign head_word = queue_empty ? 32'd0 : {1'b1, 1'b0, record[0].sequence_number, record[0].errors, record[0].count, record[0].tag};
    assign head_read_mask = queue_empty ? 64'd0 : record[0].read_mask;
    assign head_data_mask = queue_empty ? 64'd0 : record[0].data_mask;

    always_comb begin
        case (decode_select)
            SELECT_ID:                read_value = 32'h4A53_0001;
            SELECT_CONTROL:           read_value = {31'd0, cfg_stop};
            SELECT_STATUS:            read_value = {25'd0, slots, 1'b0, queue_full, ~queue_empty, idle};
            SELECT_READ_LEAD:         read_value = {16'd0, cfg_read_lead_b, cfg_read_lead_a};
            SELECT_BATCH_TIMEOUT:     read_value = {16'd0, cfg_batch_timeout};
            SELECT_AXI_ATTR:          read_value = {8'd0, cfg_axi_attr};
            SELECT_ECC_INJECT:        read_value = {30'd0, cfg_inject_double, cfg_inject_single};
            SELECT_EXCHANGES:         read_value = counter[EXCHANGES];
            SELECT_BATCHES:           read_value = counter[BATCHES];
            SELECT_READ_ERRORS:       read_value = counter[READ_ERRORS];
            SELECT_WRITE_ERRORS:      read_value = counter[WRITE_ERRORS];
            SELECT_ECC_CORRECTED:     read_value = counter[ECC_CORRECTED];
            SELECT_ECC_UNCORRECTABLE: read_value = counter[ECC_UNCORRECTABLE];
            SELECT_STALE_ACKS:        read_value = counter[STALE_ACKS];
            SELECT_BSTAT_HEAD:        read_value = head_word;
            SELECT_READ_MASK_LO:      read_value = head_read_mask[31:0];
            SELECT_READ_MASK_HI:      read_value = head_read_mask[63:32];
            SELECT_DATA_MASK_LO:      read_value = head_data_mask[31:0];
            SELECT_DATA_MASK_HI:      read_value = head_data_mask[63:32];
            default:                  read_value = 32'd0;
        endcase
    end

    // RESULT
    always_ff @(posedge clk) begin
        if (!reset_n || !ring_reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= decode_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_valid) begin
            result_error <= decode_error;
            result_data <= (decode_error || decode_write) ? 32'd0 : read_value;
        end
    end

endmodule
