  // responses owed through rst_pix_n
  bit port_watch;
  bit port_write;
  bit port_raised;
  bit payload_seen;
  string port_case;
  int port_accepted;
  int port_answered;
  logic [31:0] raised_data;
  logic [1:0] raised_response;
  longint accepted_at;
  longint answered_at;
  logic [31:0] answered_data;
  logic [1:0] answered_response;

  initial begin
    port_watch = 0;
    port_write = 0;
    port_raised = 0;
    payload_seen = 0;
    port_accepted = 0;
    port_answered = 0;
  end

  // a raised response keeps its valid until the handshake edge, and its payload from sample to sample
  function automatic void check_response_held(bit sample);
    logic valid;
    logic [31:0] data;
    logic [1:0] response;
    string name;
    valid = port_write ? cfg_bvalid : cfg_rvalid;
    data = port_write ? 32'h0 : cfg_rdata;
    response = port_write ? cfg_bresp : cfg_rresp;
    name = port_write ? "cfg_bvalid" : "cfg_rvalid";
    if (port_raised && valid !== 1'b1) begin
      fail($sformatf("%s: %s fell before its handshake (rst_pix_n %b)", port_case, name, rst_pix_n));
      port_raised = 0;
      payload_seen = 0;
    end else if (valid === 1'b1) begin
      port_raised = 1;
      if (sample && payload_seen && (data !== raised_data || response !== raised_response))
        fail($sformatf("%s: response changed from %08h (%b) to %08h (%b) before its handshake (rst_pix_n %b)",
                       port_case, raised_data, raised_response, data, response, rst_pix_n));
      if (sample) begin
        payload_seen = 1;
        raised_data = data;
        raised_response = response;
      end
    end
  endfunction

  always @(cfg_rvalid or cfg_bvalid)
    if (port_watch)
      check_response_held(0);

  always @(negedge clk_pix)
    if (port_watch)
      check_response_held(1);

  always @(posedge clk_cfg)
    if (port_watch) begin
      automatic bit taken = port_write ?
        cfg_awvalid === 1'b1 && cfg_awready === 1'b1 && cfg_wvalid === 1'b1 && cfg_wready === 1'b1 :
        cfg_arvalid === 1'b1 && cfg_arready === 1'b1;
      automatic bit answered = port_write ? cfg_bvalid === 1'b1 && cfg_bready === 1'b1 :
                                            cfg_rvalid === 1'b1 && cfg_rready === 1'b1;
      automatic logic other_valid = port_write ? cfg_rvalid : cfg_bvalid;
      check_response_held(1);
      if (taken && rst_pix_n !== 1'b1)
        fail($sformatf("%s: request accepted at a clk_cfg edge with rst_pix_n at %b", port_case, rst_pix_n));
      if (other_valid !== 1'b0)
        fail($sformatf("%s: %s is %b with no transfer on its channel", port_case,
                       port_write ? "cfg_rvalid" : "cfg_bvalid", other_valid));
      if (taken) begin
        port_accepted++;
        accepted_at = longint'(cfg_cycle);
      end
      if (answered) begin
        port_answered++;
        answered_at = longint'(cfg_cycle);
        answered_data = port_write ? 32'h0 : cfg_rdata;
        answered_response = port_write ? cfg_bresp : cfg_rresp;
        port_raised = 0;
        payload_seen = 0;
        if (port_answered > port_accepted)
          fail($sformatf("%s: response %0d given for %0d accepted transfers", port_case, port_answered,
                         port_accepted));
      end
    end

  // the readies fall at once with rst_pix_n and stay at 0 while it is asserted
  function automatic void check_readies_low(string when);
    if (cfg_arready !== 1'b0 || cfg_awready !== 1'b0 || cfg_wready !== 1'b0)
      fail($sformatf("%s: cfg_arready %b, cfg_awready %b, cfg_wready %b %s", port_case, cfg_arready, cfg_awready,
                     cfg_wready, when));
  endfunction

  always @(negedge rst_pix_n)
    if (port_watch) begin
      #0.01;
      check_readies_low("10 ps after rst_pix_n fell");
    end

  // 10 ps after each clk_pix fall, so that a fall of rst_pix_n at the same time has reached the port
  always @(negedge clk_pix)
    if (port_watch) begin
      #0.01;
      if (rst_pix_n === 1'b0)
        check_readies_low("with rst_pix_n asserted");
    end

  // one read or write of IRQ_ENABLE with rst_pix_n low for 20 cycles after its handshake and rst_cfg_n at 1;
  // with the ready held at 0, rst_pix_n falls the given number of clk_cfg cycles after the response rose and the
  // ready rises 40 cycles after it, and with the ready at 1 it falls the given number of quarter clk_pix periods
  // after the handshake edge, before the response handshake
  task automatic transfer_across_pix_reset(bit write, bit ready_held, int delay, logic [31:0] old_value);
    string what;
    int guard;
    logic [31:0] data;

    what = write ? "write" : "read";
    if (ready_held)
      what = $sformatf("%s of IRQ_ENABLE held on its ready, rst_pix_n in cycle %0d of the wait", what, delay);
    else
      what = $sformatf("%s of IRQ_ENABLE with its ready at 1, rst_pix_n %0.2f clk_pix periods after the handshake", what,
                       delay / 4.0);

    cfg_sync();
    port_case = what;
    port_write = write;
    port_accepted = 0;
    port_answered = 0;
    port_raised = 0;
    payload_seen = 0;
    port_watch = 1;
    if (write) begin
      cfg_awaddr = REG_IRQ_ENABLE;
      cfg_wdata = 32'h3;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1;
      cfg_wvalid = 1;
      cfg_bready = !ready_held;
    end else begin
      cfg_araddr = REG_IRQ_ENABLE;
      cfg_arvalid = 1;
      cfg_rready = !ready_held;
    end

    // stop on the handshake edge itself
    guard = 0;
    forever begin
      automatic bit taken = (write ? cfg_awready : cfg_arready) === 1'b1;
      @(posedge clk_cfg);
      if (taken)
        break;
      @(negedge clk_pix);
      if (++guard == 40) begin
        fail($sformatf("%s: never accepted", what));
        break;
      end
    end

    fork
      begin
        if (ready_held) begin
          repeat (delay) @(posedge clk_cfg);
          @(negedge clk_pix);
        end else begin
          #(period_ns * delay / 4.0);
        end
        rst_pix_n = 0;
        repeat (20) @(negedge clk_pix);
        rst_pix_n = 1;
      end
      begin
        @(negedge clk_pix);
        cfg_arvalid = 0;
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        if (ready_held) begin
          repeat (40) cfg_sync();
          cfg_rready = 1;
          cfg_bready = 1;
        end
      end
      repeat (400) @(posedge clk_cfg);
    join

    @(negedge clk_pix);
    port_watch = 0;
    cfg_rready = 0;
    cfg_bready = 0;
    if (port_accepted != 1)
      fail($sformatf("%s: %0d transfers accepted, expected 1", what, port_accepted));
    if (port_answered != 1)
      fail($sformatf("%s: %0d responses in 400 clk_cfg cycles, expected 1", what, port_answered));
    else if (answered_response !== OKAY)
      fail($sformatf("%s: answered %b", what, answered_response));
    else if (!write && answered_data !== old_value && answered_data !== 32'h0)
      fail($sformatf("%s: reads %08h, expected %08h or its reset value 0", what, answered_data, old_value));
    else if (write)
      $display("%s: answered %0d clk_cfg cycles after the handshake", what, answered_at - accepted_at);
    else
      $display("%s: answered %0d clk_cfg cycles after the handshake, reads %08h", what, answered_at - accepted_at,
               answered_data);

    // the port serves later transfers
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, $sformatf("after the %s", what));
    if (write) begin
      reg_read(REG_IRQ_ENABLE, data);
      if (data !== 32'h0 && data !== 32'h3)
        fail($sformatf("%s: IRQ_ENABLE then reads %08h, expected 0 or 3", what, data));
    end
  endtask

  task automatic responses_across_pix_reset();
    int held_delays [3] = '{1, 10, 20};
    int ready_delays [3] = '{1, 3, 5};
    for (int write = 0; write < 2; write++)
      for (int held = 1; held >= 0; held--)
        for (int k = 0; k < 3; k++) begin
          logic [31:0] old_value;
          old_value = write ? 32'h0 : 32'h15;
          reg_write(REG_IRQ_ENABLE, old_value);
          reg_expect(REG_IRQ_ENABLE, old_value, 32'hFFFFFFFF, "before a transfer across rst_pix_n");
          transfer_across_pix_reset(write, held, held ? held_delays[k] : ready_delays[k], old_value);
        end
  endtask

  // MBIST start with tck stopped right after the edge into Run-Test/Idle, then rst_pix_n alone at the end of the run
  // or the given number of cycles into it
  task automatic bist_across_pix_reset(int reset_cycle);
    string when;
    longint requested;
    longint released;
    logic [19:0] captured;
    logic [31:0] status;

    when = reset_cycle < 0 ? "at the end of a run" : $sformatf("%0d cycles into a run", reset_cycle);
    mbist_scan(1, captured);
    tck_held = 1;
    requested = update_dr_cycle;
    expect_status(ST_BIST_BUSY, 1, 1, "BIST_BUSY after a start with tck stopped");
    if (reset_cycle < 0) begin
      wait_status(ST_BIST_BUSY, 2, 2'b10, 6000, "BIST_BUSY and BIST_DONE with tck stopped");
    end else begin
      while (longint'(cycle) < requested + reset_cycle)
        @(negedge clk_pix);
      expect_status(ST_BIST_BUSY, 2, 2'b01, "BIST_BUSY and BIST_DONE with tck stopped");
    end

    @(negedge clk_pix);
    rst_pix_n = 0;
    repeat (20) @(negedge clk_pix);
    rst_pix_n = 1;
    released = longint'(cycle);

    // the start request is still up, as tck has not run since the update
    do begin
      reg_read(REG_STATUS, status);
      if (status[ST_BIST_DONE:ST_BIST_BUSY] !== 2'b00) begin
        fail($sformatf("STATUS %08h %0d cycles after the release of rst_pix_n %s, with tck stopped", status,
                       longint'(cycle) - released, when));
        break;
      end
    end while (longint'(cycle) < released + 400);

    tck_held = 0;
    repeat (8) jtag_step(0);
    mbist_scan(0, captured);
    if (captured !== 20'h00000)
      fail($sformatf("MBIST register captures %05h 8 tck cycles after tck resumed, rst_pix_n %s", captured, when));

    // lanes are in reset since rst_pix_n, so none is tested
    mbist_scan(1, captured);
    expect_status(ST_BIST_BUSY, 2, 2'b01, $sformatf("BIST_BUSY and BIST_DONE of a start after rst_pix_n %s", when));
    wait_status(ST_BIST_BUSY, 2, 2'b10, 6000, $sformatf("BIST_BUSY and BIST_DONE of a run after rst_pix_n %s", when));
    repeat (8) jtag_step(0);
    mbist_scan(0, captured);
    if (captured !== 20'hF0002)
      fail($sformatf("MBIST register captures %05h after the run that follows rst_pix_n %s", captured, when));
  endtask

  // one read of IRQ_ENABLE, or write of 3 to it, presented at a clk_cfg edge's following clk_pix fall and held to its
  // handshake, with rst_pix_n low for 20 clk_pix cycles from the given number of thirds of a clk_pix period after the
  // presentation and rst_cfg_n at 1; a request accepted before the fall is answered with the value before the
  // reset, and one refused is taken after the reset and answered with the value after it
  task automatic request_into_pix_reset(bit write, int thirds, logic [31:0] old_value);
    string what;
    int taken_before;
    int guard;
    longint released_at;
    logic [31:0] data;

    what = $sformatf("%s of IRQ_ENABLE, rst_pix_n %0d/3 clk_pix periods after the request", write ? "write" : "read",
                     thirds);
    cfg_sync();
    port_case = what;
    port_write = write;
    port_accepted = 0;
    port_answered = 0;
    port_raised = 0;
    payload_seen = 0;
    port_watch = 1;
    taken_before = -1;
    cfg_rready = 1;
    cfg_bready = 1;
    if (write) begin
      cfg_awaddr = REG_IRQ_ENABLE;
      cfg_wdata = 32'h3;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1;
      cfg_wvalid = 1;
    end else begin
      cfg_araddr = REG_IRQ_ENABLE;
      cfg_arvalid = 1;
    end

    fork
      begin
        #(period_ns * thirds / 3.0);
        rst_pix_n = 0;
        taken_before = port_accepted;
        repeat (20) @(negedge clk_pix);
        rst_pix_n = 1;
        released_at = longint'(cfg_cycle);
      end
      begin
        // the master holds its request to the handshake edge
        guard = 0;
        forever begin
          automatic bit taken;
          @(posedge clk_cfg);
          taken = write ? cfg_awready === 1'b1 && cfg_wready === 1'b1 : cfg_arready === 1'b1;
          if (taken)
            break;
          if (++guard == 60) begin
            fail($sformatf("%s: not accepted in 60 clk_cfg cycles", what));
            break;
          end
        end
        @(negedge clk_pix);
        cfg_arvalid = 0;
        cfg_awvalid = 0;
        cfg_wvalid = 0;
      end
      repeat (80) @(posedge clk_cfg);
    join

    @(negedge clk_pix);
    port_watch = 0;
    cfg_rready = 0;
    cfg_bready = 0;
    if (port_accepted != 1)
      fail($sformatf("%s: %0d transfers accepted, expected 1", what, port_accepted));
    if (port_answered != 1)
      fail($sformatf("%s: %0d responses in 80 clk_cfg cycles, expected 1", what, port_answered));
    else if (answered_response !== OKAY)
      fail($sformatf("%s: answered %b", what, answered_response));
    else if (!write && answered_data !== (taken_before > 0 ? old_value : 32'h0))
      fail($sformatf("%s: reads %08h, expected %08h as accepted %s the reset", what, answered_data,
                     taken_before > 0 ? old_value : 32'h0, taken_before > 0 ? "before" : "after"));
    else if (taken_before > 0)
      $display("%s: accepted before the reset, answered", what);
    else
      $display("%s: accepted %0d clk_cfg cycles after the release of rst_pix_n, answered", what,
               accepted_at - released_at);

    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, $sformatf("after the %s", what));
    if (write) begin
      reg_read(REG_IRQ_ENABLE, data);
      if (data !== (taken_before > 0 ? 32'h0 : 32'h3))
        fail($sformatf("%s: IRQ_ENABLE then reads %08h, expected %08h as the write was accepted %s the reset", what,
                       data, taken_before > 0 ? 32'h0 : 32'h3, taken_before > 0 ? "before" : "after"));
    end
  endtask

  // the fall of rst_pix_n swept in thirds of a clk_pix period over eight periods from a request's presentation,
  // past its handshake
  task automatic requests_into_pix_reset();
    for (int write = 0; write < 2; write++)
      for (int thirds = 0; thirds < 24; thirds++) begin
        logic [31:0] old_value;
        old_value = write ? 32'h0 : 32'h15;
        reg_write(REG_IRQ_ENABLE, old_value);
        reg_expect(REG_IRQ_ENABLE, old_value, 32'hFFFFFFFF, "before a request into rst_pix_n");
        request_into_pix_reset(write, thirds, old_value);
      end
  endtask
