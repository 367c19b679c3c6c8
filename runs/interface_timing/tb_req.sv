// Scratch bench: request timing figures of the interface, sections 6 and 7.
// Cycle numbers are rising edges counted from 1; an input is presented at the
// edge that samples it, an output beat is transferred at the edge that takes it.
module tb_req;
  logic clk = 0, rst_n = 0, in_valid = 0, in_frame = 0, out_ready = 1, scan_en = 0;
  logic [255:0] in_data = '0;
  logic out_valid, out_last; logic [63:0] out_data;
  logic [33:0] scan_in = '0, scan_out;
  tororo_corr dut (.*);
  always #5 clk = ~clk;
  int edge_n = 0;
  always @(posedge clk) edge_n++;   // blocking: blocks below at this edge may see either; use sampled copy
  int beat = 0; int pkt_first; logic [7:0] pkt_type;
  always @(negedge clk) ;
  // sample at posedge via #1 after edge to read settled edge number
  always @(posedge clk) begin
    #1;
    if (out_valid_s && out_ready_s) begin
      if (beat == 0) $display("edge %0d: first beat type %h ready %0d tag %0d", edge_n, data_s[7:0], data_s[8], data_s[63:32]);
      if (beat == 2 && last_s == 0) dump_ref = data_s[63:32];
      if (beat == 1 && last_s == 0) $display("edge %0d: beat 1 BLANKED %0d DROPPED %0d", edge_n, data_s[31:0], data_s[63:32]);
      if (last_s) $display("edge %0d: last beat, %0d beats%s", edge_n, beat+1,
                           beat == 3 ? $sformatf(" DUMP_REFUSED %0d STATUS_REFUSED %0d", dump_ref, data_s[31:0]) : "");
      beat = last_s ? 0 : beat + 1;
    end
    if (ss_s) $display("edge %0d: status_start was high", edge_n);
    if (ds_s) $display("edge %0d: dump_start was high", edge_n);
  end
  logic out_valid_s, out_ready_s, last_s, ss_s, ds_s; logic [63:0] data_s; int dump_ref;
  always @(posedge clk) begin out_valid_s <= out_valid; out_ready_s <= out_ready; last_s <= out_last; data_s <= out_data;
    ss_s <= dut.u_merge.status_start; ds_s <= dut.u_merge.dump_start; end
  task automatic present(input int e, input logic [255:0] d);
    if (edge_n >= e) begin $display("cannot present at %0d, already %0d", e, edge_n); $finish; end
    while (edge_n < e - 1) @(negedge clk);
    in_valid = 1; in_frame = 1; in_data = d;
    @(posedge clk); #1; $display("edge %0d: header type %h presented", edge_n, d[7:0]);
    @(negedge clk); in_valid = 0; in_frame = 0;
  endtask
  function automatic logic [255:0] status(input int tag); return {192'b0, 32'(tag), 32'h04}; endfunction
  function automatic logic [255:0] dumpreq(); return {192'b0, 64'h03}; endfunction
  function automatic logic [255:0] control(input int v); return {192'b0, 32'(v), 16'h0000, 16'h0002}; endfunction
  function automatic logic [255:0] hdr(input string k, input int tag);
    return k == "dump" ? dumpreq() : status(tag);
  endfunction
  int R, t, ta, tb, tc; string ka, kb, kc;
  initial begin
    if (!$value$plusargs("reset_len=%d", t)) t = 8; repeat (t) @(negedge clk);
    rst_n = 1; R = edge_n + 1;
    $display("R = %0d, first edge with rst_n high", R);
    if ($value$plusargs("blank_at=%d", t)) begin
      present(R + 100, control(32'h100));
      present(R + t - 1, {248'b0, 8'h01});
      @(negedge clk); in_valid = 0;
      while (edge_n < R + t - 1) @(negedge clk);
      in_valid = 1; in_frame = 0; in_data = '0;
      @(posedge clk); #1 $display("edge %0d: sample beat presented", edge_n);
      @(negedge clk); in_valid = 0;
      present(R + 700, status(7)); repeat (60) @(negedge clk); $finish;
    end
    if ($value$plusargs("ready_at=%d", t)) begin
      present(R + t, status(t)); repeat (60) @(negedge clk); $finish;
    end
    present(R + 600, control(32'h100));
    if (!$value$plusargs("a=%s", ka)) ka = "none";
    if (!$value$plusargs("b=%s", kb)) kb = "none";
    if (!$value$plusargs("c=%s", kc)) kc = "none";
    void'($value$plusargs("ta=%d", ta)); void'($value$plusargs("tb=%d", tb)); void'($value$plusargs("tc=%d", tc));
    if (ka != "none") present(R + 700 + ta, hdr(ka, 1));
    if (kb != "none") present(R + 700 + tb, hdr(kb, 2));
    if (kc != "none") present(R + 700 + tc, hdr(kc, 3));
    repeat (7000) @(negedge clk);
    present(edge_n + 10, status(99));
    repeat (60) @(negedge clk);
    $finish;
  end
endmodule
