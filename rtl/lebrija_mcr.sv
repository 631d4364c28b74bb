// ============================================================================
// lebrija_mcr.sv
// Multicast write replication and translation top
// ============================================================================

module lebrija_mcr
  import lebrija_mcr_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  // Clocks, resets and divider sync
  input  logic                core_clk,
  input  logic                div_sync,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                xlat_rst_n,

  // Ingress link
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [DESC_W-1:0]   ing_desc,

  // Copy output
  output logic                copy_valid,
  input  logic                copy_ready,
  output logic [DESC_W-1:0]   copy_desc,
  output logic [DEST_W-1:0]   copy_dest,
  output logic                copy_last,
  output logic [1:0]          copy_error,

  // Translation requests
  output logic                xlat_req_valid,
  input  logic                xlat_req_ready,
  output logic [TAG_W-1:0]    xlat_req_tag,
  output logic [PASID_W-1:0]  xlat_req_pasid,
  output logic [VPN_W-1:0]    xlat_req_vpn,

  // Translation responses
  input  logic                xlat_rsp_valid,
  output logic                xlat_rsp_ready,
  input  logic [1:0]          xlat_rsp_kind,
  input  logic [TAG_W-1:0]    xlat_rsp_tag,
  input  logic [PASID_W-1:0]  xlat_rsp_pasid,
  input  logic [VPN_W-1:0]    xlat_rsp_vpn,
  input  logic [PPN_W-1:0]    xlat_rsp_ppn,
  input  logic                xlat_rsp_write_ok,
  input  logic                xlat_rsp_fault,

  // Invalidation acknowledgements
  output logic                xlat_done_valid,
  input  logic                xlat_done_ready,
  output logic [TAG_W-1:0]    xlat_done_tag,

  // AXI4-Lite configuration
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // Test
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic                  core_root_clk;
  logic                  cfg_root_clk;
  logic                  xlat_root_clk;
  logic [DEST_COUNT-1:0] slice_clk;
  logic                  ingress_clk;
  logic                  arbiter_clk;
  logic                  egress_clk;
  logic                  core_reset;
  logic                  cfg_reset;
  logic                  xlat_reset;
  logic                  core_reset_xlat;
  logic                  core_port_reset;
  logic [DEST_COUNT-1:0] slice_clock_enable;
  logic                  ingress_clock_enable;
  logic                  arbiter_clock_enable;
  logic                  egress_clock_enable;

  clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .scan_clk             (scan_clk),
    .test_mode            (test_mode),
    .div_sync             (div_sync),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .xlat_rst_n           (xlat_rst_n),
    .slice_clock_enable   (slice_clock_enable),
    .ingress_clock_enable (ingress_clock_enable),
    .arbiter_clock_enable (arbiter_clock_enable),
    .egress_clock_enable  (egress_clock_enable),
    .core_root_clk        (core_root_clk),
    .cfg_root_clk         (cfg_root_clk),
    .xlat_root_clk        (xlat_root_clk),
    .slice_clk            (slice_clk),
    .ingress_clk          (ingress_clk),
    .arbiter_clk          (arbiter_clk),
    .egress_clk           (egress_clk),
    .core_reset           (core_reset),
    .cfg_reset            (cfg_reset),
    .xlat_reset           (xlat_reset),
    .core_port_reset      (core_port_reset),
    .core_reset_xlat      (core_reset_xlat)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [GROUP_COUNT*DEST_COUNT-1:0] group_table;
  logic [DEST_COUNT-1:0]             dest_enable;
  logic [CONTEXT_COUNT-1:0]          context_valid;
  logic [CONTEXT_COUNT*PASID_W-1:0]  context_pasid;
  logic                              control_hold;
  logic                              counters_clear;
  logic                              fault_clear;
  logic                              context_update_request;
  logic [CONTEXT_W-1:0]              context_update_index;
  logic                              context_update_done;
  logic                              status_ready;
  logic                              status_invalidation_busy;
  logic [COUNTER_COUNT*32-1:0]       counter_values;
  logic [31:0]                       fault_info;
  logic [31:0]                       fault_address_low;
  logic [15:0]                       fault_address_high;

  config_regs u_config_regs (
    .clk                      (cfg_root_clk),
    .test_mode                (test_mode),
    .reset                    (cfg_reset),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_awaddr               (axi_awaddr),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bresp                (axi_bresp),
    .axi_arvalid              (axi_arvalid),
    .axi_arready              (axi_arready),
    .axi_araddr               (axi_araddr),
    .axi_rvalid               (axi_rvalid),
    .axi_rready               (axi_rready),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp),
    .group_table              (group_table),
    .dest_enable              (dest_enable),
    .context_valid            (context_valid),
    .context_pasid            (context_pasid),
    .control_hold             (control_hold),
    .counters_clear           (counters_clear),
    .fault_clear              (fault_clear),
    .context_update_request   (context_update_request),
    .context_update_index     (context_update_index),
    .context_update_done      (context_update_done),
    .status_ready             (status_ready),
    .status_invalidation_busy (status_invalidation_busy),
    .counter_values           (counter_values),
    .fault_info               (fault_info),
    .fault_address_low        (fault_address_low),
    .fault_address_high       (fault_address_high)
  );

  // ==========================================================================
  // Ingress and header store
  // ==========================================================================

  logic                  ingress_empty;
  logic                  ingress_wake;
  logic                  context_hold;
  logic [DEST_COUNT-1:0] stage1_release;
  logic                  error_credit_return;
  logic                  free_valid;
  logic [HEADER_W-1:0]   free_index;
  logic                  allocate;
  logic [DEST_COUNT-1:0] allocate_copies;
  logic [DESC_W-1:0]     header_write_data;
  logic [DEST_COUNT-1:0] push_valid;
  copy_pkg::copy_t       push_copy;
  logic                  error_push_valid;
  logic [HEADER_W-1:0]   error_push_header;
  logic [DEST_W-1:0]     error_push_dest;
  logic                  event_descriptor;
  logic                  accept_hold;

  // control_hold and cfg_reset are cfg_clk registers that ready_q samples
  // through a timed crossing, like the tables. cfg_rst_n reaches ing_ready
  // through this hold alone, with no gate at the port.
  assign accept_hold = control_hold | ~status_ready | cfg_reset;

  ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .core_clk          (core_root_clk),
    .ingress_clk       (ingress_clk),
    .test_mode         (test_mode),
    .reset             (core_reset),
    .cfg_reset         (cfg_reset),
    .port_reset        (core_port_reset),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_desc          (ing_desc),
    .group_table       (group_table),
    .dest_enable       (dest_enable),
    .context_valid     (context_valid),
    .context_pasid     (context_pasid),
    .accept_hold       (accept_hold),
    .context_hold      (context_hold),
    .stage1_release    (stage1_release),
    .error_credit_return (error_credit_return),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .allocate          (allocate),
    .allocate_copies   (allocate_copies),
    .header_data       (header_write_data),
    .push_valid        (push_valid),
    .push_copy         (push_copy),
    .error_push_valid  (error_push_valid),
    .error_push_header (error_push_header),
    .error_push_dest   (error_push_dest),
    .wake              (ingress_wake),
    .empty             (ingress_empty),
    .clock_enable      (ingress_clock_enable),
    .event_descriptor  (event_descriptor)
  );

  logic                header_read_enable;
  logic [HEADER_W-1:0] header_read_address;
  logic [DESC_W-1:0]   header_read_data;
  logic                grant_valid;
  logic [HEADER_W-1:0] grant_header;
  logic                grant_last;

  header_store u_header_store (
    .core_clk        (core_root_clk),
    .ingress_clk     (ingress_clk),
    .arbiter_clk     (arbiter_clk),
    .test_mode       (test_mode),
    .reset           (core_reset),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .allocate        (allocate),
    .allocate_copies (allocate_copies),
    .write_data      (header_write_data),
    .read_enable     (header_read_enable),
    .read_address    (header_read_address),
    .read_data       (header_read_data),
    .release_valid   (grant_valid),
    .release_header  (grant_header),
    .release_last    (grant_last)
  );

  // ==========================================================================
  // Destination slices
  // ==========================================================================

  copy_pkg::broadcast_t                   broadcast;
  logic [DEST_COUNT-1:0]                  offer_valid;
  logic [DEST_COUNT-1:0][CONTEXT_W-1:0]   offer_context;
  logic [DEST_COUNT-1:0][VPN_W-1:0]       offer_vpn;
  logic [DEST_COUNT-1:0]                  head_request;
  logic [DEST_COUNT-1:0][HEADER_W-1:0]    head_header;
  logic [DEST_COUNT-1:0][PPN_W-1:0]       granted_ppn;
  logic [DEST_COUNT-1:0][1:0]             granted_error;
  logic [DEST_COUNT-1:0]                  pop;
  logic [DEST_COUNT-1:0]                  slice_empty;
  logic [DEST_COUNT-1:0]                  slice_engine_idle;
  logic [DEST_COUNT-1:0]                  slice_clearing;
  logic [DEST_COUNT-1:0]                  slice_miss;
  logic [DEST_COUNT-1:0]                  slice_activity;

  for (genvar dest = 0; dest < DEST_COUNT; dest++) begin : g_slice
    dest_slice #(
      .QUEUE_DEPTH    (QUEUE_DEPTH)
    ) u_slice (
      .core_clk       (core_root_clk),
      .slice_clk      (slice_clk[dest]),
      .arbiter_clk    (arbiter_clk),
      .test_mode      (test_mode),
      .reset          (core_reset),
      .push_valid     (push_valid[dest]),
      .push_copy      (push_copy),
      .stage1_release (stage1_release[dest]),
      .ingress_wake   (ingress_wake),
      .broadcast_in   (broadcast),
      .offer_valid    (offer_valid[dest]),
      .offer_context  (offer_context[dest]),
      .offer_vpn      (offer_vpn[dest]),
      .head_request   (head_request[dest]),
      .head_header    (head_header[dest]),
      .pop            (pop[dest]),
      .granted_ppn    (granted_ppn[dest]),
      .granted_error  (granted_error[dest]),
      .empty          (slice_empty[dest]),
      .engine_idle    (slice_engine_idle[dest]),
      .clearing       (slice_clearing[dest]),
      .miss_event     (slice_miss[dest]),
      .activity       (slice_activity[dest]),
      .clock_enable   (slice_clock_enable[dest])
    );
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic                egress_empty;
  logic [2:0]          egress_outstanding;
  logic                egress_beat_left;
  logic                event_copy;
  logic                event_error_beat;
  logic                fault_capture;
  logic [1:0]          fault_error;
  logic [DEST_W-1:0]   fault_dest;
  logic [15:0]         fault_handle;
  logic [VADDR_W-1:0]  fault_vaddr;

  egress u_egress (
    .core_clk             (core_root_clk),
    .arbiter_clk          (arbiter_clk),
    .egress_clk           (egress_clk),
    .test_mode            (test_mode),
    .reset                (core_reset),
    .head_request         (head_request),
    .head_header          (head_header),
    .pop                  (pop),
    .granted_ppn          (granted_ppn),
    .granted_error        (granted_error),
    .error_push_valid     (error_push_valid),
    .error_push_header    (error_push_header),
    .error_push_dest      (error_push_dest),
    .header_read_enable   (header_read_enable),
    .header_read_address  (header_read_address),
    .header_read_data     (header_read_data),
    .grant_valid          (grant_valid),
    .grant_header         (grant_header),
    .grant_last           (grant_last),
    .copy_valid           (copy_valid),
    .copy_ready           (copy_ready),
    .copy_desc            (copy_desc),
    .copy_dest            (copy_dest),
    .copy_last            (copy_last),
    .copy_error           (copy_error),
    .error_credit_return  (error_credit_return),
    .outstanding          (egress_outstanding),
    .beat_left            (egress_beat_left),
    .empty                (egress_empty),
    .event_copy           (event_copy),
    .event_error_beat     (event_error_beat),
    .fault_capture        (fault_capture),
    .fault_error          (fault_error),
    .fault_dest           (fault_dest),
    .fault_handle         (fault_handle),
    .fault_vaddr          (fault_vaddr),
    .slice_activity       (|slice_activity),
    .wake                 (ingress_wake | broadcast.valid),
    .arbiter_clock_enable (arbiter_clock_enable),
    .egress_clock_enable  (egress_clock_enable)
  );

  // ==========================================================================
  // Translation unit
  // ==========================================================================

  logic event_request;
  logic event_invalidation;

  xlat_unit u_xlat_unit (
    .core_clk                 (core_root_clk),
    .xlat_clk                 (xlat_root_clk),
    .test_mode                (test_mode),
    .core_reset               (core_reset),
    .cfg_reset                (cfg_reset),
    .xlat_reset               (xlat_reset),
    .core_reset_xlat          (core_reset_xlat),
    .xlat_req_valid           (xlat_req_valid),
    .xlat_req_ready           (xlat_req_ready),
    .xlat_req_tag             (xlat_req_tag),
    .xlat_req_pasid           (xlat_req_pasid),
    .xlat_req_vpn             (xlat_req_vpn),
    .xlat_rsp_valid           (xlat_rsp_valid),
    .xlat_rsp_ready           (xlat_rsp_ready),
    .xlat_rsp_kind            (xlat_rsp_kind),
    .xlat_rsp_tag             (xlat_rsp_tag),
    .xlat_rsp_pasid           (xlat_rsp_pasid),
    .xlat_rsp_vpn             (xlat_rsp_vpn),
    .xlat_rsp_ppn             (xlat_rsp_ppn),
    .xlat_rsp_write_ok        (xlat_rsp_write_ok),
    .xlat_rsp_fault           (xlat_rsp_fault),
    .xlat_done_valid          (xlat_done_valid),
    .xlat_done_ready          (xlat_done_ready),
    .xlat_done_tag            (xlat_done_tag),
    .context_valid            (context_valid),
    .context_pasid            (context_pasid),
    .context_update_request   (context_update_request),
    .context_update_index     (context_update_index),
    .context_update_done      (context_update_done),
    .offer_valid              (offer_valid),
    .offer_context            (offer_context),
    .offer_vpn                (offer_vpn),
    .broadcast                (broadcast),
    .slice_engine_idle        (slice_engine_idle),
    .slice_clearing           (slice_clearing),
    .slice_empty              (slice_empty),
    .ingress_empty            (ingress_empty),
    .egress_empty             (egress_empty),
    .egress_outstanding       (egress_outstanding),
    .egress_beat_left         (egress_beat_left),
    .context_hold             (context_hold),
    .status_ready             (status_ready),
    .status_invalidation_busy (status_invalidation_busy),
    .event_request            (event_request),
    .event_invalidation       (event_invalidation)
  );

  // ==========================================================================
  // Event counters and fault record
  // ==========================================================================

  logic [4:0] event_misses;

  always_comb begin
    event_misses = '0;
    for (int dest = 0; dest < DEST_COUNT; dest++) begin
      event_misses = event_misses + 5'(slice_miss[dest]);
    end
  end

  status_counters u_status_counters (
    .clk                (core_root_clk),
    .test_mode          (test_mode),
    .reset              (core_reset),
    .counters_clear     (counters_clear),
    .fault_clear        (fault_clear),
    .event_descriptor   (event_descriptor),
    .event_copy         (event_copy),
    .event_error_beat   (event_error_beat),
    .event_misses       (event_misses),
    .event_request      (event_request),
    .event_invalidation (event_invalidation),
    .fault_capture      (fault_capture),
    .fault_error        (fault_error),
    .fault_dest         (fault_dest),
    .fault_handle       (fault_handle),
    .fault_vaddr        (fault_vaddr),
    .counter_values     (counter_values),
    .fault_info         (fault_info),
    .fault_address_low  (fault_address_low),
    .fault_address_high (fault_address_high)
  );

endmodule
