// Phase check of the top's clk_cfg divider and the partitions' clk_mac dividers against sync_pulse.
`timescale 1ns/1ps

module tfa_top_phase;

  localparam int PULSES = 10;
  localparam int WINDOW = 32;          // core edges between pulses, before the offset
  localparam int SETTLE = 3;           // edge after the pulse from which its phase rules
  localparam int CLOCKS = 8;           // clk_cfg at each partition pin, then each mac_clk_out
  localparam int OFFSETS [PULSES] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 13};  // added to WINDOW

  // CLOCK
  real  period_ns = 0.677966;
  logic clk_core = 1'b0;

  always #(period_ns / 2.0) clk_core = !clk_core;

  // DUT
  logic       sync_pulse = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic       rst_mac_n = 1'b0;
  logic       cfg_phase;
  logic [3:0] mac_phase;

  tfa_top u_dut (
    .clk_core   (clk_core),
    .scan_clk   (1'b0),
    .sync_pulse (sync_pulse),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .rst_mac0_n (rst_mac_n),
    .rst_mac1_n (rst_mac_n),
    .rst_mac2_n (rst_mac_n),
    .rst_mac3_n (rst_mac_n),
    .fab_valid  (1'b0),
    .fab_data   ('0),
    .fab_sop    ('0),
    .fab_eop    ('0),
    .fab_ready  (),
    .mac0_valid (),
    .mac0_sof   (),
    .mac0_eof   (),
    .mac0_err   (),
    .mac0_phase (mac_phase[0]),
    .mac0_data  (),
    .mac0_empty (),
    .mac0_ready (1'b0),
    .mac1_valid (),
    .mac1_sof   (),
    .mac1_eof   (),
    .mac1_err   (),
    .mac1_phase (mac_phase[1]),
    .mac1_data  (),
    .mac1_empty (),
    .mac1_ready (1'b0),
    .mac2_valid (),
    .mac2_sof   (),
    .mac2_eof   (),
    .mac2_err   (),
    .mac2_phase (mac_phase[2]),
    .mac2_data  (),
    .mac2_empty (),
    .mac2_ready (1'b0),
    .mac3_valid (),
    .mac3_sof   (),
    .mac3_eof   (),
    .mac3_err   (),
    .mac3_phase (mac_phase[3]),
    .mac3_data  (),
    .mac3_empty (),
    .mac3_ready (1'b0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .cfg_phase  (cfg_phase),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // The divided clocks are taken at the partition pins, which the RTL and
  // the netlist share.
  wire [CLOCKS-1:0] divided = {
    u_dut.u_port3.mac_clk_out, u_dut.u_port2.mac_clk_out, u_dut.u_port1.mac_clk_out, u_dut.u_port0.mac_clk_out,
    u_dut.u_port3.clk_cfg, u_dut.u_port2.clk_cfg, u_dut.u_port1.clk_cfg, u_dut.u_port0.clk_cfg};
  wire [CLOCKS-1:0] phase = {mac_phase, {4{cfg_phase}}};

  function automatic string clock_name(int clock);
    return (clock < 4) ? $sformatf("clk_cfg at u_port%0d", clock) : $sformatf("mac_clk_out of u_port%0d", clock - 4);
  endfunction

  function automatic int ratio(int clock);
    return (clock < 4) ? 4 : 2;
  endfunction

  // EDGE COUNT
  // Edge 0 of a pulse is the core edge that samples sync_pulse high. From
  // edge SETTLE on, its phase rules every divided edge, and an edge of the old
  // phase may still come before that. Under one phase the cycles must be
  // exactly 4 or 2 core cycles long, and the first of a new phase no shorter.
  // A divided edge is seen in the high half of the core cycle, a phase toggle
  // at the falling edge after it.
  int    core_edge = 0;
  int    pulse = -1;
  int    pulse_edge [PULSES];
  int    ruling = -1;                 // pulse whose phase rules the current edge
  int    first_cfg = 8;
  int    first_mac = 4;
  int    errors = 0;
  int    edges [CLOCKS];
  int    toggles [CLOCKS];
  int    last_edge [CLOCKS];
  int    first_edge [CLOCKS][PULSES];
  bit    judging = 1'b0;
  bit    phase_armed = 1'b0;
  bit    phase_judging = 1'b0;
  logic [CLOCKS-1:0] phase_before;
  string first_error = "";

  function automatic void flag(string what);
    if (errors < 6)
      $display("miss: %s", what);
    if (errors == 0)
      first_error = what;
    errors++;
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    if (sync_pulse === 1'b1) begin
      pulse++;
      pulse_edge[pulse] = core_edge;
      for (int clock = 0; clock < CLOCKS; clock++)
        first_edge[clock][pulse] = -1;
    end
    if (pulse >= 0 && core_edge - pulse_edge[pulse] == SETTLE) begin
      ruling = pulse;
      judging = 1'b1;
    end
    #(period_ns / 4.0);
    if (judging) begin
      for (int clock = 0; clock < CLOCKS; clock++) begin
        automatic int since = core_edge - pulse_edge[ruling];
        automatic int cycle = core_edge - last_edge[clock];
        automatic bit first = first_edge[clock][ruling] < 0;
        if ($isunknown(divided[clock]))
          flag($sformatf("%s unknown at core edge %0d after pulse %0d", clock_name(clock), since, ruling));
        else if (divided[clock]) begin
          edges[clock]++;
          if (since % ratio(clock) != 0)
            flag($sformatf("%s edge on core edge %0d after pulse %0d", clock_name(clock), since, ruling));
          if (first ? cycle < ratio(clock) : cycle != ratio(clock))
            flag($sformatf("%s cycle of %0d core cycles at core edge %0d after pulse %0d", clock_name(clock),
                           cycle, since, ruling));
          if (first)
            first_edge[clock][ruling] = since;
          last_edge[clock] = core_edge;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    if (phase_judging) begin
      for (int clock = 0; clock < CLOCKS; clock++) begin
        if ($isunknown(phase[clock]))
          flag($sformatf("phase of %s unknown at core edge %0d", clock_name(clock), core_edge));
        else if (phase[clock] !== phase_before[clock]) begin
          toggles[clock]++;
          if (last_edge[clock] != core_edge)
            flag($sformatf("phase of %s toggles without an edge, core edge %0d after pulse %0d", clock_name(clock),
                           core_edge - pulse_edge[ruling], ruling));
        end else if (last_edge[clock] == core_edge)
          flag($sformatf("phase of %s holds at an edge, core edge %0d after pulse %0d", clock_name(clock),
                         core_edge - pulse_edge[ruling], ruling));
      end
    end
    phase_judging = phase_armed;
    phase_before = phase;
  end

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_sync();
    sync_pulse = 1'b1;
    core_cycles(1);
    sync_pulse = 1'b0;
  endtask

  initial begin : run
    // A bad expectation, for a run that must fail: the first edges are looked
    // for elsewhere.
    void'($value$plusargs("first_cfg=%d", first_cfg));
    void'($value$plusargs("first_mac=%d", first_mac));
    for (int clock = 0; clock < CLOCKS; clock++)
      last_edge[clock] = -1000;

    // The design's own assertions compare unreset fields of empty slots,
    // which stay unknown in four states.
    $assertoff(0, u_dut);

    // POWER-UP PULSE
    // The resets are held past their minimum from the first divided edges
    // (core 8 core cycles, configuration 4 clk_cfg cycles, MAC 4 clk_mac
    // cycles) and released together.
    core_cycles(3);
    pulse_sync();
    core_cycles(24);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_mac_n = 1'b1;
    core_cycles(16);
    phase_armed = 1'b1;

    // PULSES AT EVERY OFFSET
    for (int k = 1; k < PULSES; k++) begin
      core_cycles(WINDOW + OFFSETS[k]);
      pulse_sync();
    end
    core_cycles(WINDOW);

    for (int k = 0; k < PULSES; k++)
      for (int clock = 0; clock < CLOCKS; clock++)
        if (first_edge[clock][k] != ((clock < 4) ? first_cfg : first_mac))
          flag($sformatf("first %s edge after pulse %0d on core edge %0d", clock_name(clock), k, first_edge[clock][k]));
    for (int clock = 0; clock < CLOCKS; clock++)
      if (toggles[clock] == 0)
        flag($sformatf("phase of %s never toggles", clock_name(clock)));

    if (errors == 0) begin
      $display("%0d pulses, %0d clk_cfg and %0d clk_mac edges at the partition pins, %0d cfg_phase and %0d macN_phase toggles",
               PULSES, edges[0] + edges[1] + edges[2] + edges[3], edges[4] + edges[5] + edges[6] + edges[7],
               toggles[0], toggles[4] + toggles[5] + toggles[6] + toggles[7]);
      $display("first clk_cfg edge %0d and first clk_mac edge %0d after every pulse", first_cfg, first_mac);
      $display("PHASE PASS");
    end else begin
      $error("%0d misses", errors);
      $display("PHASE FAIL %s (%0d in all)", first_error, errors);
    end
    $finish;
  end

endmodule
