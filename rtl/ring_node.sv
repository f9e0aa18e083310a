// Register ring node in the ring clock domain, with the ring side of the register crossing.
module ring_node (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        core_reset_n,          // core reset seen in this domain

    // RING PORTS
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [63:0] ring_out_data,
    input  logic [5:0]  ring_node_id,

    // CROSSING
    output logic        crossing_request,
    output logic        crossing_write,
    output logic [15:0] crossing_address,
    output logic [23:0] crossing_write_data,
    input  logic        crossing_acknowledge,
    input  logic [31:0] crossing_read_data,
    input  logic        crossing_error
);

    typedef enum logic [2:0] {
        OWN_IDLE,
        OWN_START,
        OWN_WAIT,
        OWN_RESPOND,
        OWN_SENT
    } own_state_t;

    // STRAP REGISTER
    logic [5:0] node_id;

    always_ff @(posedge clk) begin
        node_id <= ring_node_id;
    end

    // INPUT REGISTER
    logic        input_valid;
    logic        input_valid_next;
    logic [63:0] input_flit;
    logic        push;
    logic        pop;
    logic        own_request;

    assign push = ring_in_valid & ring_in_ready;
    assign own_request = input_valid & ~input_flit[63] & (input_flit[59:54] == node_id);

    always_ff @(posedge clk) begin
        if (ring_in_ready) begin
            input_flit <= ring_in_data;
        end
    end

    always_comb begin
        input_valid_next = input_valid;
        if (push) begin
            input_valid_next = 1'b1;
        end else if (pop) begin
            input_valid_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
        end
    end

    // OWN REQUEST
    own_state_t  own_state;
    own_state_t  own_state_next;
    logic [5:0]  own_node;
    logic [7:0]  write_data_high;          // echoed only, never crosses
    logic        response_error;
    logic [31:0] response_data;
    logic        core_reset_seen;
    logic        acknowledge_synchronized;
    logic        crossing_idle;
    logic        take_own;
    logic        take_response;
    logic        output_load;
    logic        forward;

    bit_synchronizer acknowledge_synchronizer (
        .clk      (clk),
        .data_in  (crossing_acknowledge),
        .data_out (acknowledge_synchronized)
    );

    assign crossing_idle = ~crossing_request & ~acknowledge_synchronized;
    assign output_load = ~ring_out_valid | ring_out_ready;
    assign take_own = own_request & (own_state == OWN_IDLE);
    assign take_response = (own_state == OWN_RESPOND) & output_load;
    assign forward = input_valid & ~own_request & (own_state == OWN_IDLE) & output_load;
    assign pop = take_own | forward;

    always_comb begin
        own_state_next = own_state;
        case (own_state)
            OWN_IDLE: begin
                if (take_own) begin
                    own_state_next = OWN_START;
                end
            end
            OWN_START: begin
                if (!core_reset_n) begin
                    own_state_next = OWN_RESPOND;
                end else if (crossing_idle) begin
                    own_state_next = OWN_WAIT;
                end
            end
            OWN_WAIT: begin
                if (acknowledge_synchronized) begin
                    own_state_next = OWN_RESPOND;
                end
            end
            OWN_RESPOND: begin
                if (take_response) begin
                    own_state_next = OWN_SENT;
                end
            end
            default: begin
                if (ring_out_ready) begin
                    own_state_next = OWN_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            own_state <= OWN_IDLE;
        end else begin
            own_state <= own_state_next;
        end
    end

    // The address and write data stay unchanged from OWN_START until the
    // next own request is taken, which is after the handshake has returned
    // to zero, so the core side may capture them at any time it sees the request.
    always_ff @(posedge clk) begin
        if (take_own) begin
            own_node <= input_flit[59:54];
            crossing_write <= input_flit[62];
            crossing_address <= input_flit[47:32];
            crossing_write_data <= input_flit[23:0];
            write_data_high <= input_flit[31:24];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            crossing_request <= 1'b0;
        end else if (own_state == OWN_START && core_reset_n && crossing_idle) begin
            crossing_request <= 1'b1;
        end else if (own_state == OWN_WAIT && acknowledge_synchronized) begin
            crossing_request <= 1'b0;
        end
    end

    // A core reset at any time during the access turns its response into an
    // error, even where the core side had already answered.
    always_ff @(posedge clk) begin
        if (own_state == OWN_START) begin
            core_reset_seen <= ~core_reset_n;
        end else if (own_state == OWN_WAIT && !core_reset_n) begin
            core_reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (own_state == OWN_START && !core_reset_n) begin
            response_error <= 1'b1;
        end else if (own_state == OWN_WAIT && acknowledge_synchronized) begin
            response_error <= crossing_error | core_reset_seen | ~core_reset_n;
        end
    end

    always_ff @(posedge clk) begin
        if (own_state == OWN_WAIT && acknowledge_synchronized) begin
            response_data <= crossing_read_data;
        end
    end

    // OUTPUT REGISTER
    logic [31:0] response_payload;
    logic [63:0] response_flit;

    always_comb begin
        if (response_error) begin
            response_payload = 32'd0;
        end else if (crossing_write) begin
            response_payload = {write_data_high, crossing_write_data};
        end else begin
            response_payload = response_data;
        end
    end

    assign response_flit = {1'b1, crossing_write, response_error, 1'b0, own_node, 6'd0, crossing_address, response_payload};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ring_out_valid <= 1'b0;
        end else if (output_load) begin
            ring_out_valid <= take_response | forward;
        end
    end

    always_ff @(posedge clk) begin
        if (take_response) begin
            ring_out_data <= response_flit;
        end else if (forward) begin
            ring_out_data <= input_flit;
        end
    end

    // INPUT READY
    // Ready is a register and cannot see whether the flit arriving with it
    // is an own request, so it drops after every accepted flit. Forwarding
    // therefore runs at one flit every two ring cycles at most.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ring_in_ready <= 1'b0;
        end else begin
            ring_in_ready <= ~input_valid_next & (own_state_next == OWN_IDLE);
        end
    end

endmodule
