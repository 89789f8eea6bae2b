// =====================================================================
// zaurak_ics_tb.sv  self-checking top-level testbench
// =====================================================================

`timescale 1ns/1ps

module zaurak_ics_tb;

  // ===================================================================
  // Limits
  // ===================================================================

  localparam int LATENCY_LIMIT   = 270;
  localparam int ERROR_LIMIT     = 12;
  localparam int ACK_TIMEOUT     = 1000;

  // ===================================================================
  // Case file lines
  // ===================================================================

  typedef struct packed {
    logic        rst_n;
    logic        rx_valid;
    logic        accept;
    logic [47:0] rx_i;
    logic [47:0] rx_q;
    logic [1:0]  check;
    logic        tx_valid;
    logic [63:0] tx_i;
    logic [63:0] tx_q;
  } core_line_t;

  typedef struct packed {
    logic        reg_rst_n;
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [1:0]  check;
    logic        reg_ack;
    logic [15:0] reg_rdata;
  } host_line_t;

  // Line layouts, one # per hexadecimal digit
  localparam string CORE_LAYOUT = "# # # ############ ############ # # ################ ################";
  localparam string HOST_LAYOUT = "# # # ## #### # # ####";

  // Queues of plain vectors, since some simulators take no queue of structs
  logic [$bits(core_line_t)-1:0] core_lines[$];
  logic [$bits(host_line_t)-1:0] host_lines[$];

  // ===================================================================
  // Design under test
  // ===================================================================

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        rx_valid;
  logic [47:0] rx_i;
  logic [47:0] rx_q;
  logic        tx_valid;
  logic [63:0] tx_i;
  logic [63:0] tx_q;

  zaurak_ics dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .tx_valid  (tx_valid),
    .tx_i      (tx_i),
    .tx_q      (tx_q)
  );

  // ===================================================================
  // Clocks
  // ===================================================================

  // Both clocks are locked 3:1 so that every run repeats exactly: reg_clk
  // edge m falls 5 ns after clk edge 3m. The +period_ns plusarg that the
  // sign-off tool appends is accepted and not used, since 13.334 ns lies
  // within 1% of it.
  initial begin
    clk = 1'b0;
    #10.0;
    forever begin
      clk = 1'b1;
      #6.667;
      clk = 1'b0;
      #6.667;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #15.0;
    forever begin
      reg_clk = 1'b1;
      #20.001;
      reg_clk = 1'b0;
      #20.001;
    end
  end

  // ===================================================================
  // Run state
  // ===================================================================

  string test_name;
  string case_dir;
  int    errors;
  int    mismatches;
  bit    stop_requested;

  int    pending_strobes[$];
  int    strobes_accepted;
  int    strobes_abandoned;
  int    tx_strobes;
  int    first_strobe_cycle;
  int    first_tx_cycle;
  int    last_tx_cycle;
  int    max_latency;

  int    core_checked_from;
  int    host_checked_from;
  int    core_cycles_run;
  int    host_cycles_run;

  // ===================================================================
  // Reporting
  // ===================================================================

  function automatic void report_error(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s", text);
    if (errors >= ERROR_LIMIT)
      stop_requested = 1'b1;
  endfunction

  function automatic void report_mismatch(string domain, int cycle, string field,
                                          logic [63:0] expected, logic [63:0] seen);
    mismatches++;
    report_error($sformatf("MISMATCH %s cycle %0d %s expected %0h seen %0h",
                           domain, cycle, field, expected, seen));
  endfunction

  // ===================================================================
  // Case file reading
  // ===================================================================

  function automatic string trimmed(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" ||
                         text[last] == " " || text[last] == "\t"))
      last--;
    return text.substr(0, last);
  endfunction

  function automatic bit well_formed(string text, string layout);
    byte character;
    if (text.len() != layout.len())
      return 1'b0;
    for (int position = 0; position < text.len(); position++) begin
      character = text[position];
      if (layout[position] == " " && character != " ")
        return 1'b0;
      if (layout[position] == "#" && !((character >= "0" && character <= "9") ||
                                       (character >= "a" && character <= "f") ||
                                       (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_core_file(string path);
    int         fd;
    int         line_number;
    int         fields;
    string      text;
    logic [3:0] rst_field;
    logic [3:0] valid_field;
    logic [3:0] accept_field;
    logic [3:0] check_field;
    logic [3:0] tx_valid_field;
    logic [47:0] rx_i_field;
    logic [47:0] rx_q_field;
    logic [63:0] tx_i_field;
    logic [63:0] tx_q_field;
    core_line_t line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end

    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      text = trimmed(text);
      if (line_number == 1) begin
        if (text.len() == 0 || text[0] != "#") begin
          report_error($sformatf("%s has no header line", path));
          $fclose(fd);
          return 1'b0;
        end
        continue;
      end
      if (text.len() == 0)
        continue;

      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h",
                       rst_field, valid_field, accept_field, rx_i_field, rx_q_field,
                       check_field, tx_valid_field, tx_i_field, tx_q_field);
      if (fields != 9 || !well_formed(text, CORE_LAYOUT) ||
          rst_field > 1 || valid_field > 1 || accept_field > 1 || check_field > 3 ||
          tx_valid_field > 1) begin
        report_error($sformatf("%s line %0d cannot be read: %s", path, line_number, text));
        $fclose(fd);
        return 1'b0;
      end
      line.rst_n    = rst_field[0];
      line.rx_valid = valid_field[0];
      line.accept   = accept_field[0];
      line.check    = check_field[1:0];
      line.tx_valid = tx_valid_field[0];
      line.rx_i     = rx_i_field;
      line.rx_q     = rx_q_field;
      line.tx_i     = tx_i_field;
      line.tx_q     = tx_q_field;
      if (line.accept && !line.rx_valid) begin
        report_error($sformatf("%s line %0d accepts a strobe that is not there", path, line_number));
        $fclose(fd);
        return 1'b0;
      end
      core_lines.push_back(line);
    end
    $fclose(fd);

    if (core_lines.size() == 0) begin
      report_error($sformatf("%s holds no cycles", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_host_file(string path);
    int         fd;
    int         line_number;
    int         fields;
    string      text;
    logic [3:0] rst_field;
    logic [3:0] req_field;
    logic [3:0] we_field;
    logic [3:0] check_field;
    logic [3:0] ack_field;
    logic [7:0] addr_field;
    logic [15:0] wdata_field;
    logic [15:0] rdata_field;
    host_line_t line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end

    line_number = 0;
    while ($fgets(text, fd) != 0) begin
      line_number++;
      text = trimmed(text);
      if (line_number == 1) begin
        if (text.len() == 0 || text[0] != "#") begin
          report_error($sformatf("%s has no header line", path));
          $fclose(fd);
          return 1'b0;
        end
        continue;
      end
      if (text.len() == 0)
        continue;

      fields = $sscanf(text, "%h %h %h %h %h %h %h %h",
                       rst_field, req_field, we_field, addr_field, wdata_field,
                       check_field, ack_field, rdata_field);
      if (fields != 8 || !well_formed(text, HOST_LAYOUT) ||
          rst_field > 1 || req_field > 1 || we_field > 1 || check_field > 3 || ack_field > 1) begin
        report_error($sformatf("%s line %0d cannot be read: %s", path, line_number, text));
        $fclose(fd);
        return 1'b0;
      end
      line.reg_rst_n = rst_field[0];
      line.reg_req   = req_field[0];
      line.reg_we    = we_field[0];
      line.check     = check_field[1:0];
      line.reg_ack   = ack_field[0];
      line.reg_addr  = addr_field;
      line.reg_wdata = wdata_field;
      line.reg_rdata = rdata_field;
      host_lines.push_back(line);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // ===================================================================
  // Drivers
  // ===================================================================

  task automatic drive_core(core_line_t line);
    rst_n    = line.rst_n;
    rx_valid = line.rx_valid;
    rx_i     = line.rx_i;
    rx_q     = line.rx_q;
  endtask

  task automatic drive_host(host_line_t line);
    reg_rst_n = line.reg_rst_n;
    reg_req   = line.reg_req;
    reg_we    = line.reg_we;
    reg_addr  = line.reg_addr;
    reg_wdata = line.reg_wdata;
  endtask

  // ===================================================================
  // Core side, one iteration per clk cycle
  // ===================================================================

  task automatic check_transmit(int cycle, core_line_t line);
    int accepted_cycle;
    int latency;

    // Comparison with the model
    if (line.check[0] && tx_valid !== line.tx_valid)
      report_mismatch("core", cycle, "tx_valid", 64'(line.tx_valid), 64'(tx_valid));
    if (line.check[1] && tx_i !== line.tx_i)
      report_mismatch("core", cycle, "tx_i", line.tx_i, tx_i);
    if (line.check[1] && tx_q !== line.tx_q)
      report_mismatch("core", cycle, "tx_q", line.tx_q, tx_q);

    // Known strobe once the reset has acted
    if (cycle >= core_checked_from && $isunknown(tx_valid))
      report_error($sformatf("core cycle %0d tx_valid is unknown", cycle));

    // One transmit strobe per accepted strobe, in order
    if (tx_valid === 1'b1) begin
      if (pending_strobes.size() == 0) begin
        report_error($sformatf("core cycle %0d transmit strobe with no accepted strobe", cycle));
      end else begin
        accepted_cycle = pending_strobes.pop_front();
        latency = cycle - accepted_cycle;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT)
          report_error($sformatf("core cycle %0d latency %0d from strobe in cycle %0d",
                                 cycle, latency, accepted_cycle));
      end
      if (tx_strobes == 0)
        first_tx_cycle = cycle;
      last_tx_cycle = cycle;
      tx_strobes++;
    end

    // An overdue strobe is reported once and stays queued, so that a late
    // transmit strobe still pairs with it and shows its latency
    if (pending_strobes.size() > 0 && cycle - pending_strobes[0] == LATENCY_LIMIT)
      report_error($sformatf("core cycle %0d no transmit strobe within %0d cycles of the strobe in cycle %0d",
                             cycle, LATENCY_LIMIT, pending_strobes[0]));

    if (line.accept) begin
      if (strobes_accepted == 0)
        first_strobe_cycle = cycle;
      pending_strobes.push_back(cycle);
      strobes_accepted++;
    end

    // A core reset abandons every frame from the next edge on
    if (!line.rst_n) begin
      strobes_abandoned += pending_strobes.size();
      pending_strobes.delete();
    end
  endtask

  task automatic run_core();
    core_line_t line;

    core_checked_from = core_lines.size() + 1;
    for (int cycle = 0; cycle < core_lines.size(); cycle++) begin
      line = core_line_t'(core_lines[cycle]);
      @(posedge clk);
      #1.0;
      drive_core(line);
      if (!line.rst_n && core_checked_from > cycle + 2)
        core_checked_from = cycle + 2;
      #11.334;
      check_transmit(cycle, line);
      core_cycles_run = cycle + 1;
      if (stop_requested)
        break;
    end
  endtask

  // ===================================================================
  // Host side, one iteration per reg_clk cycle
  // ===================================================================

  task automatic run_host();
    host_line_t  line;
    host_line_t  previous;
    logic        previous_ack;
    logic [15:0] previous_rdata;
    int          reset_seen;
    int          waiting;

    host_checked_from = 1 << 30;
    previous          = '0;
    previous_ack      = 1'b0;
    previous_rdata    = '0;
    reset_seen        = -10;
    waiting           = 0;

    for (int cycle = 0; ; cycle++) begin
      if (cycle >= host_lines.size()) begin
        report_error($sformatf("host file ends at register cycle %0d before the core file", cycle));
        stop_requested = 1'b1;
        break;
      end
      line = host_line_t'(host_lines[cycle]);
      @(posedge reg_clk);
      #1.0;
      drive_host(line);
      if (!line.reg_rst_n) begin
        reset_seen = cycle;
        if (host_checked_from > cycle + 2)
          host_checked_from = cycle + 2;
      end

      // Stimulus keeps the handshake, outside register-port resets. The
      // host may answer reg_ack in the cycle that shows it, since reg_ack
      // is registered at the edge that starts the cycle.
      if (cycle > 0 && cycle - reset_seen > 2) begin
        if (line.reg_req && !previous.reg_req && reg_ack === 1'b1)
          report_error($sformatf("host cycle %0d case file raises reg_req while reg_ack is high",
                                 cycle));
        if (line.reg_req && previous.reg_req &&
            {line.reg_we, line.reg_addr, line.reg_wdata} !=
            {previous.reg_we, previous.reg_addr, previous.reg_wdata})
          report_error($sformatf("host cycle %0d case file changes a held request", cycle));
      end

      #38.002;
      host_cycles_run = cycle + 1;

      // Comparison with the model
      if (line.check[0] && reg_ack !== line.reg_ack)
        report_mismatch("host", cycle, "reg_ack", 64'(line.reg_ack), 64'(reg_ack));
      if (line.check[1] && reg_rdata !== line.reg_rdata)
        report_mismatch("host", cycle, "reg_rdata", 64'(line.reg_rdata), 64'(reg_rdata));

      // Known acknowledge once the reset has acted
      if (cycle >= host_checked_from && $isunknown(reg_ack))
        report_error($sformatf("host cycle %0d reg_ack is unknown", cycle));

      // Four-phase handshake as the host sees it
      if (cycle >= host_checked_from) begin
        if (reg_ack === 1'b1 && previous_ack !== 1'b1 && !previous.reg_req)
          report_error($sformatf("host cycle %0d reg_ack rose with no request", cycle));
        if (reg_ack !== 1'b1 && previous_ack === 1'b1 && previous.reg_req && cycle - reset_seen > 2)
          report_error($sformatf("host cycle %0d reg_ack fell while reg_req was high", cycle));
        if (reg_ack === 1'b1 && previous_ack === 1'b1 && !previous.reg_req)
          report_error($sformatf("host cycle %0d reg_ack stayed high after reg_req fell", cycle));
        if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata)
          report_error($sformatf("host cycle %0d reg_rdata changed while reg_ack was high", cycle));
      end

      // Acknowledge time-out
      if (line.reg_req && reg_ack !== 1'b1 && cycle - reset_seen > 2)
        waiting++;
      else
        waiting = 0;
      if (waiting > ACK_TIMEOUT) begin
        report_error($sformatf("host cycle %0d no reg_ack for %0d register cycles", cycle, waiting));
        waiting = 0;
      end

      previous       = line;
      previous_ack   = reg_ack;
      previous_rdata = reg_rdata;
    end
  endtask

  // ===================================================================
  // Watchdog
  // ===================================================================

  task automatic run_watchdog();
    realtime limit;
    limit = 20.0 + 13.334 * (core_lines.size() + 16);
    #(limit);
    report_error($sformatf("watchdog: the run did not end by %0.0f ns", limit));
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  task automatic print_summary();
    int spacing_sum;

    $display("RUN %s core cycles %0d register cycles %0d accepted strobes %0d abandoned %0d transmit strobes %0d mismatches %0d",
             test_name, core_cycles_run, host_cycles_run, strobes_accepted, strobes_abandoned,
             tx_strobes, mismatches);

    if (max_latency > 0)
      $display("FIGURE latency_cycles %0d", max_latency);

    if (test_name == "workload") begin
      if (tx_strobes < 2) begin
        report_error("the workload run gave fewer than two transmit strobes");
      end else begin
        // The window of sustained frames, for the power analysis
        $display("FIGURE traffic_start_ns %0d", int'(10.0 + 13.334 * first_strobe_cycle));
        $display("FIGURE traffic_end_ns %0d", int'(10.0 + 13.334 * (last_tx_cycle + 1)));
        spacing_sum = last_tx_cycle - first_tx_cycle;
        if (spacing_sum % (tx_strobes - 1) == 0)
          $display("FIGURE frame_cycles %0d", spacing_sum / (tx_strobes - 1));
        else
          $display("FIGURE frame_cycles %0.2f", real'(spacing_sum) / real'(tx_strobes - 1));
      end
    end
  endtask

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rx_valid  = 1'b0;
    rx_i      = '0;
    rx_q      = '0;

    errors             = 0;
    mismatches         = 0;
    stop_requested     = 1'b0;
    strobes_accepted   = 0;
    strobes_abandoned  = 0;
    tx_strobes         = 0;
    first_strobe_cycle = 0;
    first_tx_cycle     = 0;
    last_tx_cycle      = 0;
    max_latency        = 0;
    core_cycles_run    = 0;
    host_cycles_run    = 0;

    // Case files
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      report_error("no +test=NAME given");
    else if (load_core_file({case_dir, "/", test_name, ".core"}))
      void'(load_host_file({case_dir, "/", test_name, ".host"}));
    if (errors == 0 && host_lines.size() < (core_lines.size() + 2) / 3)
      report_error($sformatf("host file holds %0d cycles, fewer than the core file's %0d need",
                             host_lines.size(), core_lines.size()));

    if (errors == 0) begin
      // Values before the first edges
      drive_core(core_line_t'(core_lines[0]));
      drive_host(host_line_t'(host_lines[0]));

      fork
        run_host();
      join_none
      fork
        run_core();
        run_watchdog();
      join_any
      disable fork;
      print_summary();
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
