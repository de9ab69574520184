`timescale 1ns/1ps

module frp_four_state_tb;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        fetch_req_valid = 1'b0;
  logic [47:0] fetch_req_addr = '0;
  logic        fetch_ready;
  logic        fetch_pred_valid;
  logic        fetch_pred_hit;
  logic [4:0]  fetch_pred_offset;
  logic [2:0]  fetch_pred_type;
  logic [47:0] fetch_pred_target;
  logic        fetch_pred_replayed;
  logic        retire_valid = 1'b0;
  logic [47:0] retire_pc = '0;
  logic [47:0] retire_target = '0;
  logic [2:0]  retire_type = '0;
  logic        retire_mispredict = 1'b0;
  logic        retire_replayed = 1'b0;
  logic        retire_ready;
  logic        snoop_valid = 1'b0;
  logic [35:0] snoop_region = '0;
  logic        snoop_ready;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  frp dut (.*);

  // core clock, 800 MHz
  always #0.625 clk = ~clk;

  localparam int CHECKED_CYCLES = 800;
  localparam logic [47:0] CODE_BASE = 48'h0000_0040_0000;

  typedef struct {
    int          not_before;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } axi_access_t;

  // CTRL enables, STATUS, INFO, then an EPOCH change, a counter read and a counter clear in mid-traffic
  axi_access_t axi_accesses [$] = '{
    '{0, 1'b1, 12'h000, 32'h3}, '{0, 1'b0, 12'h008, 32'h0}, '{0, 1'b0, 12'h010, 32'h0},
    '{400, 1'b1, 12'h004, 32'h5}, '{400, 1'b0, 12'h008, 32'h0}, '{450, 1'b0, 12'h100, 32'h0},
    '{600, 1'b1, 12'h00c, 32'h1}, '{600, 1'b0, 12'h104, 32'h0}};

  int cycle;
  int unknown;
  int lookups;
  int predictions;
  int records;
  int snoops;
  int axi_responses;
  int axi_expected;

  logic axi_edge_next;
  logic awready_seen;
  logic wready_seen;
  logic arready_seen;
  logic bvalid_seen;
  logic rvalid_seen;
  logic write_waiting;
  logic read_waiting;

  task automatic check_outputs();
    if ($isunknown({fetch_ready, fetch_pred_valid, fetch_pred_hit, fetch_pred_offset, fetch_pred_type,
                    fetch_pred_target, fetch_pred_replayed, retire_ready, snoop_ready, axi_phase, s_axi_awready,
                    s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
                    s_axi_rresp})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("cycle %0d: FAIL unknown output: fetch_ready %b pred_valid %b hit %b offset %b type %b target %h",
                 cycle, fetch_ready, fetch_pred_valid, fetch_pred_hit, fetch_pred_offset, fetch_pred_type,
                 fetch_pred_target);
        $display("cycle %0d:   replayed %b retire_ready %b snoop_ready %b axi_phase %b", cycle,
                 fetch_pred_replayed, retire_ready, snoop_ready, axi_phase);
        $display("cycle %0d:   awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b", cycle,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
                 s_axi_rresp);
      end
    end
  endtask

  function automatic logic [47:0] branch_address(int index);
    return CODE_BASE + 48'(index % 3) * 48'h1000 + 48'(index % 7) * 48'h24 + 48'h4;
  endfunction

  // axi master
  // It acts only after an AXI edge, which follows a cycle with axi_phase high, and takes ready and valid as
  // they stood at that edge.
  task automatic axi_step();
    axi_access_t access;
    if (s_axi_awvalid && awready_seen) s_axi_awvalid = 1'b0;
    if (s_axi_wvalid && wready_seen) s_axi_wvalid = 1'b0;
    if (s_axi_arvalid && arready_seen) s_axi_arvalid = 1'b0;
    if (write_waiting && bvalid_seen) begin
      write_waiting = 1'b0;
      axi_responses++;
    end
    if (read_waiting && rvalid_seen) begin
      read_waiting = 1'b0;
      axi_responses++;
    end
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || write_waiting || read_waiting) return;
    if (axi_accesses.size() == 0 || axi_accesses[0].not_before > cycle) return;
    access = axi_accesses.pop_front();
    if (access.write) begin
      s_axi_awaddr = access.address;
      s_axi_wdata = access.data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      write_waiting = 1'b1;
    end else begin
      s_axi_araddr = access.address;
      s_axi_arvalid = 1'b1;
      read_waiting = 1'b1;
    end
  endtask

  // traffic
  // Inputs change at the falling edge, and a transfer is counted when valid and ready stood high then.
  task automatic drive_ports();
    if (fetch_req_valid && fetch_ready === 1'b1) lookups++;
    if (fetch_pred_valid === 1'b1) predictions++;
    fetch_req_valid = fetch_ready === 1'b1;
    fetch_req_addr = branch_address(cycle / 4) & ~48'h3;

    if (retire_valid && retire_ready === 1'b1) records++;
    retire_valid = 1'b1;
    retire_pc = branch_address(records);
    retire_target = records % 5 == 4 ? branch_address(records + 1) : retire_pc + 48'h40;
    retire_type = 3'(1 + records % 6);
    retire_mispredict = records % 3 == 0;
    retire_replayed = records % 9 == 0;

    if (snoop_valid && snoop_ready === 1'b1) begin
      snoops++;
      snoop_valid = 1'b0;
    end
    if (cycle == 300 || cycle == 520) begin
      snoop_valid = 1'b1;
      snoop_region = 36'(branch_address(cycle) >> 12);
    end

    if (axi_edge_next) axi_step();
    axi_edge_next = axi_phase === 1'b1;
    awready_seen = s_axi_awready === 1'b1;
    wready_seen = s_axi_wready === 1'b1;
    arready_seen = s_axi_arready === 1'b1;
    bvalid_seen = s_axi_bvalid === 1'b1;
    rvalid_seen = s_axi_rvalid === 1'b1;
  endtask

  initial begin
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_edge_next = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    axi_expected = axi_accesses.size();
    {unknown, lookups, predictions, records, snoops, axi_responses} = '0;

    // power-up: both resets low from time zero for eight cycles, then released together
    // With +resets_high_first both are high for the first two cycles, so the joint reset starts from a running
    // divider of unknown phase.
    if ($test$plusargs("resets_high_first")) begin
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
      repeat (2) @(negedge clk);
      rst_core_n = 1'b0;
      rst_axi_n = 1'b0;
    end

    // from the second edge of the joint reset every control output is known, and every ready and valid low
    for (int held = 0; held < 8; held++) begin
      @(negedge clk);
      if (held >= 1) begin
        cycle = held - 8;
        check_outputs();
        if ({fetch_ready, fetch_pred_valid, retire_ready, snoop_ready, axi_phase, s_axi_awready, s_axi_wready,
             s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== '0) begin
          unknown++;
          $display("cycle %0d: FAIL output not low in the joint reset: fetch_ready %b pred_valid %b retire_ready %b snoop_ready %b axi_phase %b",
                   cycle, fetch_ready, fetch_pred_valid, retire_ready, snoop_ready, axi_phase);
          $display("cycle %0d:   awready %b wready %b bvalid %b arready %b rvalid %b", cycle, s_axi_awready,
                   s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        end
      end
    end
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    for (cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      check_outputs();
      drive_ports();
      @(negedge clk);
    end

    $display("%0d cycles after reset: %0d lookups, %0d predictions, %0d retire records, %0d snoops, %0d AXI responses",
             CHECKED_CYCLES, lookups, predictions, records, snoops, axi_responses);
    if (lookups == 0 || predictions == 0 || records == 0 || snoops < 2 || axi_responses < axi_expected) begin
      $display("FAIL the traffic did not reach every port");
      unknown++;
    end
    $display("FOUR-STATE %s", unknown ? "FAIL" : "PASS");
    $finish;
  end

endmodule
