// Scratch bench: when a packet starts behind one on the output (interface,
// section 6). Cycle numbers are rising edges counted from 1; an input is
// presented at the edge that samples it. An output beat is counted as
// presented at the first edge at which it is on out_data with out_valid high,
// and transferred at the edge at which out_ready is high as well.
//
// Requests: +r0=status|dump +t0=CYCLE ... up to +r7/+t7, cycles counted from
// R (the first edge with rst_n high). out_ready low windows: +lo0=CYCLE
// +ln0=LENGTH ... up to +lo7/+ln7 (low in LENGTH cycles from CYCLE), cycles
// from R as well. +seed=N instead draws random requests and a random
// out_ready from R+700 for +cycles=N cycles (+always_ready: out_ready high). Every status request gets its
// own tag. The bench prints one event line per request, packet start (read
// inside corr_merge, where it is sampled one edge after the port cycle; the
// line gives the port cycle) and output beat, for order_check.py.
module tb_order;
  logic clk = 0, rst_n = 0, in_valid = 0, in_frame = 0, out_ready = 1, scan_en = 0;
  logic [255:0] in_data = '0;
  logic out_valid, out_last; logic [63:0] out_data;
  logic [33:0] scan_in = '0, scan_out;
  tororo_corr dut (.*);
  always #5 clk = ~clk;

  int edge_n = 0;
  int R = 0;
  bit was_valid = 0, was_transfer = 0;
  int beats = 0;

  // One block reads everything at the edge, before the edge's updates
  always @(posedge clk) begin
    edge_n = edge_n + 1;
    if (rst_n && R == 0) R = edge_n;
    if (out_valid && (!was_valid || was_transfer)) begin
      $display("PRES %0d %0d %0d %h", edge_n, out_last, out_ready, out_data);
      beats = beats + 1;
    end
    if (out_valid && out_ready) $display("XFER %0d %0d", edge_n, out_last);
    if (rst_n && !out_ready) $display("LOW %0d", edge_n);
    if (dut.u_merge.status_start) $display("START status %0d", edge_n - 1);
    if (dut.u_merge.dump_start) $display("START dump %0d", edge_n - 1);
    was_valid = out_valid;
    was_transfer = out_valid && out_ready;
  end

  function automatic logic [255:0] status(input int tag); return {192'b0, 32'(tag), 32'h04}; endfunction
  function automatic logic [255:0] dumpreq(); return {192'b0, 64'h03}; endfunction
  function automatic logic [255:0] control(input int v); return {192'b0, 32'(v), 16'h0000, 16'h0002}; endfunction

  // What is presented at each edge, filled before the run
  logic [255:0] beat_at [int];
  bit           low_at  [int];
  int           tag_n = 100;

  task automatic put(input int e, input logic [255:0] d, input string kind);
    if (beat_at.exists(e)) begin $display("ERROR two requests at %0d", e); $finish; end
    beat_at[e] = d;
    if (kind == "status") $display("REQ status %0d %0d", e, d[63:32]);
    else if (kind == "dump") $display("REQ dump %0d", e);
  endtask

  int t, n, seed, cycles, lo, ln, rst_len;
  string k, name;
  initial begin
    if (!$value$plusargs("reset_len=%d", rst_len)) rst_len = 8;
    // R is the first edge with rst_n high: rst_n rises after rst_len negedges
    // and is sampled at edge rst_len + 1.
    n = rst_len + 1;
    put(n + 600, control(32'h100), "control");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
      t = n + 700;
      while (t < n + 700 + cycles) begin
        // Requests in bursts: mostly status requests, a dump now and then
        if ($urandom_range(0, 99) < 3) put(t, dumpreq(), "dump");
        else begin tag_n++; put(t, status(tag_n), "status"); end
        case ($urandom_range(0, 3))
          0: t += $urandom_range(1, 6);
          1: t += $urandom_range(1, 24);
          2: t += $urandom_range(10, 80);
          default: t += $urandom_range(30, 600);
        endcase
      end
      t = n + 700;
      if ($test$plusargs("always_ready")) t = n + 700 + cycles + 20000;
      while (t < n + 700 + cycles + 20000) begin
        // out_ready: long high runs, short and long low runs
        lo = $urandom_range(0, 60);
        t += lo;
        case ($urandom_range(0, 3))
          0: ln = 1;
          1: ln = $urandom_range(1, 5);
          2: ln = $urandom_range(1, 30);
          default: ln = $urandom_range(0, 300);
        endcase
        for (int i = 0; i < ln; i++) low_at[t + i] = 1;
        t += ln;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if ($value$plusargs($sformatf("r%0d=%%s", i), k) && $value$plusargs($sformatf("t%0d=%%d", i), t)) begin
          if (k == "dump") put(n + t, dumpreq(), "dump");
          else begin tag_n++; put(n + t, status(tag_n), "status"); end
        end
        if ($value$plusargs($sformatf("lo%0d=%%d", i), lo) && $value$plusargs($sformatf("ln%0d=%%d", i), ln))
          for (int j = 0; j < ln; j++) low_at[n + lo + j] = 1;
      end
      cycles = 8000;
      if ($value$plusargs("cycles=%d", t)) cycles = t;
    end
    $display("R %0d", n);
    repeat (rst_len) @(negedge clk);
    rst_n = 1;
    // Drive each edge's inputs at the negedge before it
    for (int e = rst_len + 1; e < n + 700 + cycles + 30000; e++) begin
      if (beat_at.exists(e)) begin in_valid = 1; in_frame = 1; in_data = beat_at[e]; end
      else begin in_valid = 0; in_frame = 0; in_data = '0; end
      out_ready = !low_at.exists(e);
      @(negedge clk);
      if (edge_n != e) begin $display("ERROR edge count %0d != %0d", edge_n, e); $finish; end
    end
    $display("END %0d", edge_n);
    $finish;
  end
endmodule
