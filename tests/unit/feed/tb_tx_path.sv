`timescale 1ps / 1fs

module tb_tx_path;
  import fh_pkg::*;

  typedef byte unsigned bytes_t[$];

  // CLOCKS
  real tx_period   = 8000.0;
  real core_period = 13333.333;

  logic clk_tx   = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) ;
    $display("tx period %0.3f ps, core period %0.3f ps", tx_period, core_period);
  end

  always #(tx_period / 2.0)   clk_tx   = !clk_tx;
  always #(core_period / 2.0) clk_core = !clk_core;

  // RESETS
  logic por_request = 1'b1;
  logic tx_reset_request = 1'b0;
  logic core_reset_request = 1'b0;
  logic por_tx, rst_tx, por_core, rst_core;

  reset_sync u_tx_reset (
    .clk(clk_tx), .por_request, .reset_request(tx_reset_request), .por(por_tx), .rst(rst_tx)
  );
  reset_sync u_core_reset (
    .clk(clk_core), .por_request, .reset_request(core_reset_request), .por(por_core), .rst(rst_core)
  );

  // The FIFO's read side and the MAC take registered copies of the transmit reset, as on the card.
  logic rst_tx_fifo, rst_tx_mac;

  always_ff @(posedge clk_tx or posedge por_tx)
    if (por_tx) {rst_tx_fifo, rst_tx_mac} <= '1;
    else        {rst_tx_fifo, rst_tx_mac} <= {2{rst_tx}};

  // DUT
  logic [FF_W-1:0] wr_data = '0;
  logic            wr_valid = 1'b0;
  logic            wr_ready;
  logic [9:0]      frames_waiting, frames_unsent;
  logic [FF_W-1:0] rd_data;
  logic            rd_valid, rd_ready;
  logic            tx_en, tx_er, sent, cut;
  logic [7:0]      tx_data;
  logic            rgmii_txc, rgmii_tx_ctl;
  logic [3:0]      rgmii_txd;
  logic            rg_valid = 1'b0;
  logic [15:0]     rg_addr = '0;
  logic            rg_ack;
  logic [31:0]     rg_rdata;

  frame_fifo u_fifo (
    .clk_core, .por_core, .rst_core, .wr_data, .wr_valid, .wr_ready, .frames_waiting, .frames_unsent,
    .clk_tx, .por_tx, .rst_tx(rst_tx_fifo), .rd_data, .rd_valid, .rd_ready
  );

  eth_tx_mac u_mac (
    .clk_tx, .rst_tx(rst_tx_mac), .rd_data, .rd_valid, .rd_ready, .tx_en, .tx_er, .tx_data, .sent, .cut
  );

  rgmii_tx u_rgmii (.clk_tx, .tx_en, .tx_er, .tx_data, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  tx_regs u_regs (
    .clk_tx, .por_tx, .rst_tx(rst_tx_mac), .sent, .cut, .rg_valid, .rg_addr, .rg_ack, .rg_rdata
  );

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[k])
      for (int i = 0; i < 8; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[k][i]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  // PIN DECODER
  // TXC leaves edge-aligned, so each nibble is sampled a quarter period after its edge.
  typedef struct {
    bytes_t bytes;
    bit     errored;
    int     gap_before;
  } wire_frame_t;

  wire_frame_t seen[$];
  int          idle_bytes = 1000;
  int          min_gap = 1000;

  initial begin
    bytes_t      bytes;
    bit          errored;
    bit          active = 1'b0;
    logic [3:0]  low;
    logic        ctl_rise, ctl_fall;
    wire_frame_t frame;
    forever begin
      @(posedge rgmii_txc);
      #(tx_period / 4.0);
      low      = rgmii_txd;
      ctl_rise = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #(tx_period / 4.0);
      ctl_fall = rgmii_tx_ctl;
      if (ctl_rise) begin
        if (!active) begin
          active = 1'b1;
          bytes.delete();
          errored = 1'b0;
          frame.gap_before = idle_bytes;
        end
        bytes.push_back({rgmii_txd, low});
        errored |= ctl_rise ^ ctl_fall;
      end else if (active) begin
        active = 1'b0;
        frame.bytes = bytes;
        frame.errored = errored;
        seen.push_back(frame);
        idle_bytes = 1;
      end else begin
        idle_bytes++;
      end
    end
  end

  // FRAME WRITER
  bytes_t sent_frames[$][$];

  task automatic write_frame(input bytes_t frame, input int pause_after_word = -1,
                             input int pause_cycles = 0, input bit finish = 1'b1);
    int words = (frame.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [31:0] data = '0;
      int count = frame.size() - 4 * w > 4 ? 4 : frame.size() - 4 * w;
      for (int i = 0; i < count; i++) data[31 - 8 * i -: 8] = frame[4 * w + i];
      @(negedge clk_core);
      wr_valid = 1'b1;
      wr_data  = {w == 0, finish && w == words - 1, 2'(count - 1), data};
      while (!wr_ready) @(negedge clk_core);
      @(posedge clk_core);
      if (w == pause_after_word) begin
        @(negedge clk_core);
        wr_valid = 1'b0;
        repeat (pause_cycles) @(posedge clk_core);
      end
    end
    @(negedge clk_core);
    wr_valid = 1'b0;
  endtask

  function automatic bytes_t make_frame(input int length, input int tag);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(i == 0 ? 8'(tag) : 8'($urandom));
    return frame;
  endfunction

  function automatic bytes_t on_wire(input bytes_t frame);
    bytes_t expected;
    logic [31:0] fcs;
    for (int i = 0; i < 7; i++) expected.push_back(8'h55);
    expected.push_back(8'hD5);
    begin
      bytes_t body = frame;
      while (body.size() < 60) body.push_back(8'h00);
      fcs = crc32(body);
      foreach (body[i]) expected.push_back(body[i]);
    end
    for (int i = 0; i < 4; i++) expected.push_back(fcs[8 * i +: 8]);
    return expected;
  endfunction

  task automatic wait_frames(input int count);
    int waited = 0;
    while (seen.size() < count && waited < 100000) begin
      @(posedge clk_tx);
      waited++;
    end
    repeat (40) @(posedge clk_tx);
  endtask

  task automatic expect_frame(input bytes_t frame, input string name);
    wire_frame_t got;
    bytes_t want = on_wire(frame);
    if (seen.size() == 0) begin
      check(1'b0, $sformatf("%s: no frame seen", name));
      return;
    end
    got = seen.pop_front();
    check(got.bytes == want && !got.errored && got.gap_before >= 12,
          $sformatf("%s: %0d bytes on the wire, gap %0d", name, got.bytes.size(), got.gap_before));
  endtask

  // Bus signals change on the falling edge, away from the edge the DUT samples.
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit acked = 1'b0;
    @(negedge clk_tx);
    rg_valid = 1'b1;
    rg_addr  = address;
    @(negedge clk_tx);
    rg_valid = 1'b0;
    value = '1;
    for (int i = 0; i < 64 && !acked; i++) begin
      if (rg_ack) begin
        acked = 1'b1;
        value = rg_rdata;
      end
      @(negedge clk_tx);
    end
  endtask

  // SEQUENCE
  initial begin
    bytes_t frames[$];
    bytes_t frame;
    logic [31:0] value;
    int lengths[$] = '{1, 20, 59, 60, 61, 142, 130, 300};

    repeat (4) @(posedge clk_core);
    por_request = 1'b0;
    repeat (10) @(posedge clk_core);
    check(frames_waiting == 0 && frames_unsent == 0 && !tx_en, "idle after power-on");

    // padding, FCS and gap over several lengths, written back to back
    foreach (lengths[k]) begin
      frame = make_frame(lengths[k], k);
      frames.push_back(frame);
      write_frame(frame);
    end
    wait_frames(lengths.size());
    foreach (lengths[k]) expect_frame(frames[k], $sformatf("frame of %0d bytes", lengths[k]));
    check(min_gap >= 12, "every gap at least 12 byte times");
    repeat (10) @(posedge clk_core);
    check(frames_waiting == 0 && frames_unsent == 0, "counts back to zero after sending");
    read_register(16'h0310, value);
    check(value == lengths.size(), $sformatf("SENT_P is %0d", value));

    // counts while the transmit side is held in reset
    frames.delete();
    tx_reset_request = 1'b1;
    repeat (5) @(posedge clk_tx);
    for (int k = 0; k < 3; k++) begin
      frame = make_frame(142, 20 + k);
      frames.push_back(frame);
      write_frame(frame);
    end
    repeat (10) @(posedge clk_core);
    check(frames_waiting == 3 && frames_unsent == 3,
          $sformatf("waiting %0d and unsent %0d with the reader in reset", frames_waiting, frames_unsent));
    check(!tx_en && rd_valid, "nothing read or sent during the transmit reset");
    @(negedge clk_tx);
    tx_reset_request = 1'b0;
    wait_frames(3);
    for (int k = 0; k < 3; k++) expect_frame(frames[k], $sformatf("held frame %0d sent after reset", k));

    // transmit reset mid-frame: cut short, the reader skips to the next frame
    frames.delete();
    seen.delete();
    frame = make_frame(600, 40);
    frames.push_back(frame);
    write_frame(frame);
    frame = make_frame(100, 41);
    frames.push_back(frame);
    write_frame(frame);
    wait (tx_en);
    repeat (200) @(posedge clk_tx);
    tx_reset_request = 1'b1;
    repeat (4) @(posedge clk_tx);
    tx_reset_request = 1'b0;
    wait (!rst_tx);
    read_register(16'h0313, value);
    check(value == 1, $sformatf("CUT is 1 right after the reset (read %0d)", value));
    wait_frames(2);
    check(seen.size() == 2 && seen[0].bytes.size() < 8 + 600 && seen[0].bytes.size() > 100,
          "first frame cut short on the wire");
    void'(seen.pop_front());
    expect_frame(frames[1], "next frame sent whole after the cut");
    repeat (10) @(posedge clk_core);
    check(frames_waiting == 0 && frames_unsent == 0, "counts back to zero after the cut");
    read_register(16'h0310, value);
    check(value == 1, $sformatf("SENT_P restarted by the reset (read %0d)", value));

    // writer stalls mid-frame: the frame goes out marked with TX_ER
    frame = make_frame(200, 50);
    write_frame(frame, 2, 200);
    wait_frames(1);
    check(seen.size() == 1 && seen[0].errored, "underrun frame carries TX_ER");
    seen.delete();
    frame = make_frame(80, 51);
    write_frame(frame);
    wait_frames(1);
    expect_frame(frame, "frame after an underrun is clean");

    // core reset in the middle of writing a frame
    seen.delete();
    frame = make_frame(400, 60);
    fork
      write_frame(frame, 30, 400, 1'b0);
      begin
        repeat (40) @(posedge clk_core);
        core_reset_request = 1'b1;
        repeat (4) @(posedge clk_core);
        core_reset_request = 1'b0;
      end
    join
    wait (!rst_core);
    frame = make_frame(90, 61);
    write_frame(frame);
    wait_frames(2);
    check(seen.size() == 2 && seen[0].errored, "frame cut off by a core reset ends with TX_ER");
    if (seen.size() == 2) void'(seen.pop_front());
    expect_frame(frame, "next frame after the core reset is clean");
    repeat (10) @(posedge clk_core);
    check(frames_waiting == 0 && frames_unsent == 0,
          $sformatf("counts settle after the core reset (waiting %0d, unsent %0d)",
                    frames_waiting, frames_unsent));

    // core reset with nothing written behind the cut frame: closed at 1,514 bytes
    seen.delete();
    frame = make_frame(124, 70);
    fork
      write_frame(frame, -1, 0, 1'b0);
      begin
        wait (tx_en);
        repeat (40) @(posedge clk_core);
        core_reset_request = 1'b1;
        repeat (4) @(posedge clk_core);
        core_reset_request = 1'b0;
      end
    join
    wait_frames(1);
    check(seen.size() == 1 && seen[0].errored && seen[0].bytes.size() == 8 + 1514 + 4,
          $sformatf("unfinished frame ends with TX_ER at the length limit (%0d bytes on the wire)",
                    seen.size() ? seen[0].bytes.size() : 0));
    seen.delete();
    frame = make_frame(70, 71);
    write_frame(frame);
    wait_frames(1);
    expect_frame(frame, "next frame after the length limit is clean");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_tx_path failed");
    $finish;
  end

  always @(posedge clk_tx)
    if (seen.size() > 0 && seen[seen.size() - 1].gap_before < min_gap)
      min_gap = seen[seen.size() - 1].gap_before;

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_tx_path timed out");
  end

endmodule
