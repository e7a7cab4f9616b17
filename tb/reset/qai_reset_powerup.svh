// Directed power-up states of the ring handshake and the core's reset path, for RTL runs of the top reset testbench.

  // +powerup=NAME
  //   worst   the node requests a write of CONTROL that changes the tile size, the request has
  //           passed the core's synchronizer, the acknowledge and its data are 0 and the core is
  //           in reset
  //   ones    every register below at 1
  //   zeros   every register below at 0
  //   random  every register drawn from +powerup_seed
  // Each register is forced before the first clock edge and released 1 ps later, so that it keeps
  // the value until its own clock loads it. The core's synchronizer of ring_rst_n exists only with
  // QAI_RING_RESET_CORE.
  logic [1:0]  powerup_state;
  logic        powerup_request;
  logic        powerup_write;
  logic [7:0]  powerup_address;
  logic [31:0] powerup_data;
  logic [1:0]  powerup_request_sync;      // meta_q, sync_q
  logic [1:0]  powerup_ack_sync;          // meta_q, sync_q
  logic        powerup_ack;
  logic [32:0] powerup_response;          // access_rdata, access_error
  logic [1:0]  powerup_node_reset;        // stage_q of the node's reset synchronizer
  logic [14:0] powerup_core_reset;        // stage_q, level1_q, slice_q, north_q, spine_q, south_q, rst_n_q
  logic [1:0]  powerup_ring_reset_core;   // meta_q, sync_q

  function automatic logic [100:0] powerup_expected();
    return {powerup_state, powerup_request, powerup_write, powerup_address, powerup_data, powerup_request_sync,
            powerup_ack_sync, powerup_ack, powerup_response, powerup_node_reset, powerup_core_reset,
            powerup_ring_reset_core};
  endfunction

  function automatic logic [100:0] powerup_actual();
    logic [1:0] ring_reset_core;
`ifdef QAI_RING_RESET_CORE
    ring_reset_core = {dut.u_ring_reset_core.meta_q, dut.u_ring_reset_core.sync_q};
`else
    ring_reset_core = powerup_ring_reset_core;
`endif
    return {dut.u_ring.state, dut.u_ring.access_req, dut.u_ring.access_write, dut.u_ring.access_addr,
            dut.u_ring.access_wdata, dut.u_regs.u_sync_req.meta_q, dut.u_regs.u_sync_req.sync_q,
            dut.u_ring.u_sync_ack.meta_q, dut.u_ring.u_sync_ack.sync_q, dut.u_regs.access_ack,
            dut.u_regs.access_rdata, dut.u_regs.access_error,
            dut.u_ring_reset_sync.stage_q, dut.u_reset_tree.u_sync.stage_q, dut.u_reset_tree.level1_q,
            dut.u_reset_tree.slice_q, dut.u_reset_tree.north_q, dut.u_reset_tree.spine_q, dut.u_reset_tree.south_q,
            dut.u_regs.rst_n_q, ring_reset_core};
  endfunction

  task automatic deposit_powerup();
    case (powerup)
      "worst": begin
        powerup_state = 2'd2;                // REQUEST
        powerup_request = 1'b1;
        powerup_write = 1'b1;
        powerup_address = REG_CONTROL;
        powerup_data = 32'd2;                // tile size code 2, where the reset value is 1
        powerup_request_sync = 2'b11;
        powerup_ack_sync = 2'b00;
        powerup_ack = 1'b0;
        powerup_response = '0;
        powerup_node_reset = 2'b11;          // the node runs until the pin's low value arrives
        powerup_core_reset = '0;
        powerup_ring_reset_core = 2'b11;
      end
      "ones": begin
        {powerup_state, powerup_request, powerup_write, powerup_address, powerup_data, powerup_request_sync,
         powerup_ack_sync, powerup_ack, powerup_response, powerup_node_reset, powerup_core_reset,
         powerup_ring_reset_core} = '1;
      end
      "zeros": begin
        {powerup_state, powerup_request, powerup_write, powerup_address, powerup_data, powerup_request_sync,
         powerup_ack_sync, powerup_ack, powerup_response, powerup_node_reset, powerup_core_reset,
         powerup_ring_reset_core} = '0;
      end
      "random": begin
        process::self().srandom(powerup_seed);
        {powerup_state, powerup_request, powerup_write, powerup_address, powerup_data, powerup_request_sync,
         powerup_ack_sync, powerup_ack, powerup_response, powerup_node_reset, powerup_core_reset,
         powerup_ring_reset_core} =
          101'({$urandom, $urandom, $urandom, $urandom});
      end
      default: $fatal(1, "RESET FAIL qai_top: no power-up state %s", powerup);
    endcase

    case (powerup_state)
      2'd0: force dut.u_ring.state = dut.u_ring.IDLE;
      2'd1: force dut.u_ring.state = dut.u_ring.HOLD;
      2'd2: force dut.u_ring.state = dut.u_ring.REQUEST;
      default: force dut.u_ring.state = dut.u_ring.RELEASE;
    endcase
    force dut.u_ring.access_req = powerup_request;
    force dut.u_ring.access_write = powerup_write;
    force dut.u_ring.access_addr = powerup_address;
    force dut.u_ring.access_wdata = powerup_data;
    force dut.u_ring.u_sync_ack.meta_q = powerup_ack_sync[1];
    force dut.u_ring.u_sync_ack.sync_q = powerup_ack_sync[0];
    force dut.u_ring_reset_sync.stage_q = powerup_node_reset;
    force dut.u_regs.u_sync_req.meta_q = powerup_request_sync[1];
    force dut.u_regs.u_sync_req.sync_q = powerup_request_sync[0];
    force dut.u_regs.access_ack = powerup_ack;
    force dut.u_regs.access_rdata = powerup_response[32:1];
    force dut.u_regs.access_error = powerup_response[0];
    force dut.u_reset_tree.u_sync.stage_q = powerup_core_reset[14:13];
    force dut.u_reset_tree.level1_q = powerup_core_reset[12];
    force dut.u_reset_tree.slice_q = powerup_core_reset[11:4];
    force dut.u_reset_tree.north_q = powerup_core_reset[3];
    force dut.u_reset_tree.spine_q = powerup_core_reset[2];
    force dut.u_reset_tree.south_q = powerup_core_reset[1];
    force dut.u_regs.rst_n_q = powerup_core_reset[0];
`ifdef QAI_RING_RESET_CORE
    force dut.u_ring_reset_core.meta_q = powerup_ring_reset_core[1];
    force dut.u_ring_reset_core.sync_q = powerup_ring_reset_core[0];
`endif

    #0.001;
    release dut.u_ring.state;
    release dut.u_ring.access_req;
    release dut.u_ring.access_write;
    release dut.u_ring.access_addr;
    release dut.u_ring.access_wdata;
    release dut.u_ring.u_sync_ack.meta_q;
    release dut.u_ring.u_sync_ack.sync_q;
    release dut.u_ring_reset_sync.stage_q;
    release dut.u_regs.u_sync_req.meta_q;
    release dut.u_regs.u_sync_req.sync_q;
    release dut.u_regs.access_ack;
    release dut.u_regs.access_rdata;
    release dut.u_regs.access_error;
    release dut.u_reset_tree.u_sync.stage_q;
    release dut.u_reset_tree.level1_q;
    release dut.u_reset_tree.slice_q;
    release dut.u_reset_tree.north_q;
    release dut.u_reset_tree.spine_q;
    release dut.u_reset_tree.south_q;
    release dut.u_regs.rst_n_q;
`ifdef QAI_RING_RESET_CORE
    release dut.u_ring_reset_core.meta_q;
    release dut.u_ring_reset_core.sync_q;
`endif

    // A release that dropped the value would leave the run from X, which passes for other reasons.
    if (powerup_actual() !== powerup_expected())
      $fatal(1, "RESET FAIL qai_top: power-up state %s reads %h after the release, expected %h", powerup,
             powerup_actual(), powerup_expected());
    $display("RESET power-up state %s (seed %0d) at %0t: node state %0d, access_req %b, write %b to %h of %h, request synchronizer %b, acknowledge %b, core reset path %b%s",
             powerup, powerup_seed, $realtime, powerup_state, powerup_request, powerup_write, powerup_address,
             powerup_data, powerup_request_sync, powerup_ack, powerup_core_reset,
`ifdef QAI_RING_RESET_CORE
             $sformatf(", core's ring reset synchronizer %b", powerup_ring_reset_core));
`else
             "");
`endif
  endtask
