// Unknown values on the control outputs

  localparam int WATCHED = 18;

  // Domain releases, seen on the reset nets of the top level
  bit      ctrl_up = 1'b0;
  bit      core_up = 1'b0;
  bit      usb_up  = 1'b0;

  always @(dut.ctrl_rst)
    if (dut.ctrl_rst === 1'b0 && !ctrl_up) begin
      ctrl_up = 1'b1;
      $display("fourstate: ctrl reset released at %t", $time);
    end

  always @(dut.core_rst)
    if (dut.core_rst === 1'b0 && !core_up) begin
      core_up = 1'b1;
      $display("fourstate: core reset released at %t", $time);
    end

  always @(dut.usb_rst)
    if (dut.usb_rst === 1'b0 && !usb_up) begin
      usb_up = 1'b1;
      $display("fourstate: usb reset released at %t", $time);
    end

  // First unknown value of each watched output
  string   watch_name [WATCHED];
  string   watch_domain [WATCHED];
  string   watch_driver [WATCHED];
  bit      watch_bad [WATCHED];
  int      watch_events [WATCHED];
  realtime watch_first [WATCHED];
  realtime watch_known [WATCHED];
  bit      watch_now [WATCHED];
  string   watch_value [WATCHED];
  string   watch_reset [WATCHED];
  int      watch_order = 0;
  int      watch_rank [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      watch_bad[index]    = 1'b0;
      watch_now[index]    = 1'b0;
      watch_events[index] = 0;
    end
  end

  task automatic watch(input int index, input string name, input string domain, input string driver,
                       input logic [3:0] value, input int width, input bit up, input logic domain_rst);
    logic [3:0] mask;
    logic [3:0] masked;
    string      bits;
    watch_name[index]   = name;
    watch_domain[index] = domain;
    watch_driver[index] = driver;

    // Test a variable, because Icarus 13 gives $isunknown of an expression as 1 here
    mask   = 4'((1 << width) - 1);
    masked = value & mask;
    if (!up)
      return;
    if ((^masked) !== 1'bx) begin
      if (watch_now[index]) begin
        watch_now[index]   = 1'b0;
        watch_known[index] = $realtime;
        $display("fourstate: %s known again at %t", name, $time);
      end
      return;
    end
    watch_now[index] = 1'b1;
    watch_events[index]++;
    if (watch_bad[index])
      return;
    watch_bad[index]   = 1'b1;
    watch_first[index] = $realtime;
    bits = $sformatf("%b", value);
    watch_value[index] = bits.substr(4 - width, 3);
    watch_reset[index] = $sformatf("%b", domain_rst);
    watch_rank[index]  = watch_order++;
    $display("fourstate: %s is %s at %t, driven by %s, %s reset %b", name, watch_value[index], $time, driver,
             domain, domain_rst);
  endtask

  // Bridge pins, usb domain
  always @(usb_wr_n or usb_up)
    watch(0, "usb_wr_n", "usb", "dut.bridge.wr_n_q (usb_bridge)", {3'b0, usb_wr_n}, 1, usb_up, dut.usb_rst);
  always @(usb_rd_n or usb_up)
    watch(1, "usb_rd_n", "usb", "dut.bridge.rd_n_q (usb_bridge)", {3'b0, usb_rd_n}, 1, usb_up, dut.usb_rst);
  always @(usb_oe_n or usb_up)
    watch(2, "usb_oe_n", "usb", "dut.bridge.oe_n_q (usb_bridge)", {3'b0, usb_oe_n}, 1, usb_up, dut.usb_rst);
  always @(dut.usb_drive or usb_up)
    watch(3, "usb_data/usb_be drive enable", "usb", "dut.bridge.drive (usb_bridge)", {3'b0, dut.usb_drive}, 1,
          usb_up, dut.usb_rst);
  always @(led[3] or usb_up)
    watch(4, "led[3]", "usb", "dut.bridge.active_count (usb_bridge)", {3'b0, led[3]}, 1, usb_up, dut.usb_rst);

  // Bridge control and ADC setup pins, ctrl domain
  always @(usb_reset_n or ctrl_up)
    watch(5, "usb_reset_n", "ctrl", "dut.bridge_pins.usb_reset_n (bridge_control)", {3'b0, usb_reset_n}, 1,
          ctrl_up, dut.ctrl_rst);
  always @(usb_gpio or ctrl_up)
    watch(6, "usb_gpio", "ctrl", "dut.bridge_pins.usb_gpio (bridge_control)", {2'b0, usb_gpio}, 2, ctrl_up,
          dut.ctrl_rst);
  always @(adc_a_sclk or ctrl_up)
    watch(7, "adc_a_sclk", "ctrl", "dut.adc_spi.adc_sclk[0] (spi_master)", {3'b0, adc_a_sclk}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(adc_a_csn or ctrl_up)
    watch(8, "adc_a_csn", "ctrl", "dut.adc_spi.adc_csn[0] (spi_master)", {3'b0, adc_a_csn}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(adc_a_pdwn or ctrl_up)
    watch(9, "adc_a_pdwn", "ctrl", "dut.adc_spi.adc_pdwn[0] (spi_master)", {3'b0, adc_a_pdwn}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(adc_b_sclk or ctrl_up)
    watch(10, "adc_b_sclk", "ctrl", "dut.adc_spi.adc_sclk[1] (spi_master)", {3'b0, adc_b_sclk}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(adc_b_csn or ctrl_up)
    watch(11, "adc_b_csn", "ctrl", "dut.adc_spi.adc_csn[1] (spi_master)", {3'b0, adc_b_csn}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(adc_b_pdwn or ctrl_up)
    watch(12, "adc_b_pdwn", "ctrl", "dut.adc_spi.adc_pdwn[1] (spi_master)", {3'b0, adc_b_pdwn}, 1, ctrl_up,
          dut.ctrl_rst);
  always @(dut.spi_sdio_oe or ctrl_up)
    watch(13, "adc_a_sdio/adc_b_sdio drive enable", "ctrl", "dut.adc_spi.adc_sdio_oe (spi_master)",
          {2'b0, dut.spi_sdio_oe}, 2, ctrl_up, dut.ctrl_rst);
  always @(led[2:1] or ctrl_up)
    watch(14, "led[2:1]", "ctrl", "dut.aligned_sync.q (sync_two_flop)", {2'b0, led[2:1]}, 2, ctrl_up,
          dut.ctrl_rst);

  // Timing outputs, core domain
  always @(trig_out or core_up)
    watch(15, "trig_out", "core", "dut.run.trig_out (run_control)", {3'b0, trig_out}, 1, core_up, dut.core_rst);
  always @(pixel_adv_out or core_up)
    watch(16, "pixel_adv_out", "core", "dut.run.pixel_adv_out (run_control)", {3'b0, pixel_adv_out}, 1, core_up,
          dut.core_rst);
  always @(led[0] or core_up)
    watch(17, "led[0]", "core", "dut.run.running (run_control)", {3'b0, led[0]}, 1, core_up, dut.core_rst);

  // Plant an unknown value on trig_out after the core release, to show that the monitor sees it
  initial begin
    if ($test$plusargs("plant_x")) begin
      wait (core_up);
      repeat (10)
        @(posedge ref_clk);
      $display("fourstate: planting X on dut.run.trig_out at %t", $time);
      force dut.run.trig_out = 1'bx;
      #50;
      release dut.run.trig_out;
      #50;
      monitor_report();
      $display("");
      $display("%0d passed, %0d failed", passes, fails);
      $finish;
    end
  end

  // Report every domain release and every watched output
  task automatic monitor_report();
    int    first;
    string state;
    string detail;
    check(ctrl_up, "ctrl reset released");
    check(core_up, "core reset released");
    check(usb_up, "usb reset released");
    first = -1;
    for (int index = 0; index < WATCHED; index++) begin
      detail = "";
      if (watch_bad[index]) begin
        if (first < 0 || watch_rank[index] < watch_rank[first])
          first = index;
        if (watch_now[index])
          state = "still unknown at the end";
        else
          state = $sformatf("known from %.3f us", watch_known[index] / 1000.0);
        detail = $sformatf("first %s at %.3f us, %s, %0d unknown events, driven by %s, %s reset %s",
                           watch_value[index], watch_first[index] / 1000.0, state, watch_events[index],
                           watch_driver[index], watch_domain[index], watch_reset[index]);
      end
      check(!watch_bad[index], $sformatf("%s known after the %s reset ends", watch_name[index],
                                         watch_domain[index]), detail);
    end
    if (first >= 0)
      $display("fourstate: first unknown output %s at %.3f us, driven by %s", watch_name[first],
               watch_first[first] / 1000.0, watch_driver[first]);
    else
      $display("fourstate: no unknown value on any watched output after its domain's reset");
  endtask
