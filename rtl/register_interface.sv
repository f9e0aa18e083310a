// Register ring node, register crossing and control registers.
module register_interface #(
    parameter int BATCH_SLOTS = 4
) (
    input  logic        clk_core,
    input  logic        clk_ring,
    input  logic        core_reset_n,
    input  logic        ring_reset_n,
    input  logic        core_reset_in_ring_n,
    input  logic        ring_reset_in_core_n,
    input  logic        scan_en,

    // RING PORTS
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [63:0] ring_out_data,
    input  logic [5:0]  ring_node_id,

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

    // CROSSING
    logic        crossing_request;
    logic        crossing_write;
    logic [15:0] crossing_address;
    logic [23:0] crossing_write_data;
    logic        crossing_acknowledge;
    logic [31:0] crossing_read_data;
    logic        crossing_error;

    ring_node u_ring_node (
        .clk                  (clk_ring),
        .reset_n              (ring_reset_n),
        .core_reset_n         (core_reset_in_ring_n),
        .ring_in_valid        (ring_in_valid),
        .ring_in_ready        (ring_in_ready),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_ready       (ring_out_ready),
        .ring_out_data        (ring_out_data),
        .ring_node_id         (ring_node_id),
        .crossing_request     (crossing_request),
        .crossing_write       (crossing_write),
        .crossing_address     (crossing_address),
        .crossing_write_data  (crossing_write_data),
        .crossing_acknowledge (crossing_acknowledge),
        .crossing_read_data   (crossing_read_data),
        .crossing_error       (crossing_error)
    );

    control_registers #(
        .BATCH_SLOTS (BATCH_SLOTS)
    ) u_control_registers (
        .clk                   (clk_core),
        .reset_n               (core_reset_n),
        .ring_reset_n          (ring_reset_in_core_n),
        .scan_en               (scan_en),
        .crossing_request      (crossing_request),
        .crossing_write        (crossing_write),
        .crossing_address      (crossing_address),
        .crossing_write_data   (crossing_write_data),
        .crossing_acknowledge  (crossing_acknowledge),
        .crossing_read_data    (crossing_read_data),
        .crossing_error        (crossing_error),
        .cfg_stop              (cfg_stop),
        .cfg_batch_timeout     (cfg_batch_timeout),
        .cfg_read_lead_a       (cfg_read_lead_a),
        .cfg_read_lead_b       (cfg_read_lead_b),
        .cfg_axi_attr          (cfg_axi_attr),
        .cfg_inject_single     (cfg_inject_single),
        .cfg_inject_double     (cfg_inject_double),
        .inject_taken          (inject_taken),
        .stat_valid            (stat_valid),
        .stat_ready            (stat_ready),
        .stat_tag              (stat_tag),
        .stat_count            (stat_count),
        .stat_read_error       (stat_read_error),
        .stat_write_error      (stat_write_error),
        .stat_data_error       (stat_data_error),
        .stat_read_mask        (stat_read_mask),
        .stat_data_mask        (stat_data_mask),
        .copy_idle             (copy_idle),
        .batch_idle            (batch_idle),
        .slots_in_use          (slots_in_use),
        .ev_exchange_committed (ev_exchange_committed),
        .ev_batch_committed    (ev_batch_committed),
        .ev_read_error         (ev_read_error),
        .ev_write_error        (ev_write_error),
        .ev_ecc_corrected      (ev_ecc_corrected),
        .ev_ecc_uncorrectable  (ev_ecc_uncorrectable),
        .ev_stale_ack          (ev_stale_ack)
    );

endmodule
