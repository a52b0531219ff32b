// Replays a stimulus file at the pins of fh_top and logs what the card does.
`timescale 1ps / 1ps
module tb_top;

  // PINS
  logic       clk_25m = 1'b0;
  logic       board_rst_n = 1'b0;
  logic       rgmii_a_rxc = 1'b0, rgmii_b_rxc = 1'b0, rgmii_p_rxc = 1'b0;
  logic       rgmii_a_rx_ctl, rgmii_b_rx_ctl, rgmii_p_rx_ctl;
  logic [3:0] rgmii_a_rxd, rgmii_b_rxd, rgmii_p_rxd;
  wire        rgmii_a_txc, rgmii_b_txc, rgmii_p_txc;
  wire        rgmii_a_tx_ctl, rgmii_b_tx_ctl, rgmii_p_tx_ctl;
  wire  [3:0] rgmii_a_txd, rgmii_b_txd, rgmii_p_txd;
  wire        phy_a_rst_n, phy_b_rst_n, phy_p_rst_n;
  wire        mdc, mdio, mdc_p, mdio_p;
  logic       spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire  [3:0] led;
  logic       pps_in = 1'b0;

  pullup (mdio);
  pullup (mdio_p);
  pullup (spi_miso);                         // the host's own pull level

  fh_top dut (.*);

  // STIMULUS
  typedef struct {
    longint    time_ps;
    byte       data[$];
    int        index;
  } frame_t;

  typedef struct {
    longint      time_ps;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    longint      gap_ps;                     // from spi_cs_n rising after the previous access
    int          bytes;                      // 14, or fewer for a transaction cut short
  } access_t;

  typedef struct {
    longint time_ps;
    int     port;                            // 0 a, 1 b, 2 p
    bit     is_clock;                        // clock run/stop or period, else link up/down
    bit     on;
    longint period_ps;                       // new clock period, 0 for run/stop
  } event_t;

  typedef struct {
    bit ask;
    int sym;
    int messages;
  } window_t;

  frame_t  frames_a[$], frames_b[$];
  access_t accesses[$];
  event_t  events[$];
  longint  period_ps[4] = '{8000, 8000, 8000, 40000};
  longint  end_ps = 64'd1_000_000_000;
  longint  hold_ps[2][$];                    // frames wait for a receive reset from these times
  bit      clock_run[3] = '{1, 1, 1};
  bit      link_up[3] = '{1, 1, 1};
  int      obs;
  longint  t0;                               // release of board_rst_n
  longint  spi_gap_ps = 400000;              // for the next SPI line only
  int      spi_bytes = 14;                   // for the next SPI line only
  window_t windows[$];                       // scrub reports the case aims at
  longint  spi_free_ps = 0;                  // spi_cs_n last rose here
  longint  board_at_ps[$], board_for_ps[$];  // board_rst_n pulses after power-on

  function automatic int port_of(string name);
    case (name)
      "a": return 0;
      "b": return 1;
      "p": return 2;
      "osc": return 3;
      default: begin
        $fatal(1, "stimulus: unknown port %s", name);
        return -1;
      end
    endcase
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    $fatal(1, "stimulus: bad hex digit %c", c);
    return 0;
  endfunction

  task automatic load_stimulus(string path);
    int     fd, count, frame_index;
    string  line, word, port, kind, bytes_text;
    longint t, value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "stimulus: cannot open %s", path);
    frame_index = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      void'($sscanf(line, "%s", word));
      case (word)
        "period": begin
          count = $sscanf(line, "period %s %d", port, value);
          if (count != 2) $fatal(1, "stimulus: bad line %s", line);
          period_ps[port_of(port)] = value;
        end
        "spi": begin
          access_t access;
          // $sscanf under Verilator stops short on a read line with a four-field format
          count = $sscanf(line, "spi %d %s %h", t, kind, access.addr);
          if (count != 3) $fatal(1, "stimulus: bad line %s", line);
          if (kind == "w") count = $sscanf(line, "spi %d %s %h %h", t, kind, access.addr, access.data);
          access.time_ps = t;
          access.write   = kind == "w";
          access.gap_ps  = spi_gap_ps;
          access.bytes   = spi_bytes;
          spi_gap_ps     = 400000;
          spi_bytes      = 14;
          if (access.write && count != 4) $fatal(1, "stimulus: bad line %s", line);
          accesses.push_back(access);
        end
        "spigap": begin
          count = $sscanf(line, "spigap %d", spi_gap_ps);
          if (count != 1 || spi_gap_ps < 0) $fatal(1, "stimulus: bad line %s", line);
        end
        "spibytes": begin
          count = $sscanf(line, "spibytes %d", spi_bytes);
          if (count != 1 || spi_bytes < 1 || spi_bytes > 14) $fatal(1, "stimulus: bad line %s", line);
        end
        "scrubwindow": begin
          window_t window;
          count = $sscanf(line, "scrubwindow %s %d %d", kind, window.sym, window.messages);
          if (count != 3 || !(kind inside {"bid", "ask"})) $fatal(1, "stimulus: bad line %s", line);
          window.ask = kind == "ask";
          windows.push_back(window);
        end
        "frame": begin
          frame_t frame;
          count = $sscanf(line, "frame %s %d %s", port, t, bytes_text);
          if (count != 3 || bytes_text.len() % 2 != 0) $fatal(1, "stimulus: bad line %s", line);
          frame.time_ps = t;
          frame.index   = frame_index++;
          for (int i = 0; i < bytes_text.len(); i += 2)
            frame.data.push_back(byte'(hex_digit(bytes_text[i]) * 16 + hex_digit(bytes_text[i + 1])));
          if (port == "a")      frames_a.push_back(frame);
          else if (port == "b") frames_b.push_back(frame);
          else $fatal(1, "stimulus: bad port in %s", line);
        end
        "link", "clock": begin
          event_t item;
          count = $sscanf(line, "%s %s %d %s", word, port, t, kind);
          if (count != 4) $fatal(1, "stimulus: bad line %s", line);
          item.time_ps   = t;
          item.port      = port_of(port);
          item.is_clock  = word == "clock";
          item.on        = kind == "up" || kind == "run";
          item.period_ps = 0;
          if (item.is_clock && !(kind inside {"run", "stop"})) begin
            item.period_ps = kind.atoi();
            if (item.period_ps <= 0) $fatal(1, "stimulus: bad line %s", line);
          end
          events.push_back(item);
        end
        "board": begin
          count = $sscanf(line, "board %d %d", t, value);
          if (count != 2 || value <= 0) $fatal(1, "stimulus: bad line %s", line);
          board_at_ps.push_back(t);
          board_for_ps.push_back(value);
        end
        "hold": begin
          count = $sscanf(line, "hold %s %d", port, t);
          if (count != 2 || port_of(port) > 1) $fatal(1, "stimulus: bad line %s", line);
          hold_ps[port_of(port)].push_back(t);
        end
        "end": begin
          count = $sscanf(line, "end %d", end_ps);
          if (count != 1) $fatal(1, "stimulus: bad line %s", line);
        end
        default: $fatal(1, "stimulus: unknown command %s", word);
      endcase
    end
    $fclose(fd);
  endtask

  // CLOCKS
  always begin
    #(period_ps[3] / 2) clk_25m = !clk_25m;
  end

  always begin
    #(period_ps[0] / 2);
    if (clock_run[0]) rgmii_a_rxc = !rgmii_a_rxc;
    else              rgmii_a_rxc = 1'b0;
  end

  always begin
    #(period_ps[1] / 2);
    if (clock_run[1]) rgmii_b_rxc = !rgmii_b_rxc;
    else              rgmii_b_rxc = 1'b0;
  end

  always begin
    #(period_ps[2] / 2);
    if (clock_run[2]) rgmii_p_rxc = !rgmii_p_rxc;
    else              rgmii_p_rxc = 1'b0;
  end

  // RGMII RECEIVE DRIVERS
  // Each port plays a stream of (data, valid) bytes. Between frames RXD carries the
  // in-band status. Data are set a quarter period before the edge that samples them,
  // as a PHY with its internal receive delay presents them.
  task automatic drive_port(int port, ref frame_t frames[$]);
    longint now;
    byte    data;
    int     idle;
    bit     holding, reset_seen;
    forever begin
      // From a hold time on, nothing starts until the port's receive reset has come and
      // gone, and the next frame then starts in the first receive cycle after the release.
      if (!holding && hold_ps[port].size() != 0 && ($time - t0) >= hold_ps[port][0]) begin
        void'(hold_ps[port].pop_front());
        holding    = 1;
        reset_seen = 0;
      end
      if (holding) begin
        if (receive_reset(port)) reset_seen = 1;
        else if (reset_seen) holding = 0;
      end
      if (!holding && frames.size() != 0 && ($time - t0) >= frames[0].time_ps && idle >= 12) begin
        frame_t frame;
        frame = frames.pop_front();
        for (int i = 0; i < frame.data.size() + 8; i++) begin
          data = i < 7 ? 8'h55 : i == 7 ? 8'hD5 : frame.data[i - 8];
          send_byte(port, data, 1'b1);
          if (i == 8) begin
            now = $time - t0 - period_ps[port];
            $fdisplay(obs, "sent %s %0d %0d %0d", port == 0 ? "a" : "b", frame.index, now, period_ps[port]);
          end
        end
        idle = 0;
      end else begin
        send_byte(port, {4'd0, link_up[port] ? 4'b1101 : 4'b0000}, 1'b0);
        if (idle < 12) idle++;
      end
    end
  endtask

  function automatic bit receive_reset(int port);
    return port == 0 ? dut.rst_rx_a : dut.rst_rx_b;
  endfunction

  task automatic send_byte(int port, byte data, bit valid);
    // low nibble for the rising edge
    set_pins(port, data[3:0], valid);
    wait_edge(port, 1'b1);
    #(period_ps[port] / 4);
    set_pins(port, data[7:4], valid);
    wait_edge(port, 1'b0);
    #(period_ps[port] / 4);
  endtask

  task automatic wait_edge(int port, bit rising);
    case (port)
      0: if (rising) @(posedge rgmii_a_rxc); else @(negedge rgmii_a_rxc);
      1: if (rising) @(posedge rgmii_b_rxc); else @(negedge rgmii_b_rxc);
      default: if (rising) @(posedge rgmii_p_rxc); else @(negedge rgmii_p_rxc);
    endcase
  endtask

  task automatic set_pins(int port, logic [3:0] nibble, bit valid);
    case (port)
      0: begin rgmii_a_rxd = nibble; rgmii_a_rx_ctl = valid; end
      1: begin rgmii_b_rxd = nibble; rgmii_b_rx_ctl = valid; end
      default: begin rgmii_p_rxd = nibble; rgmii_p_rx_ctl = valid; end
    endcase
  endtask

  // RGMII TRANSMIT MONITORS
  // TXC leaves edge-aligned with TXD, so each nibble is taken a quarter period after
  // its edge.
  task automatic watch_tx(int port);
    byte    bytes[$];
    logic [3:0] low;
    logic   valid_low, valid_high;
    longint start;
    bit     in_frame;
    string  text;
    in_frame = 0;
    forever begin
      case (port)
        0: @(posedge rgmii_a_txc);
        1: @(posedge rgmii_b_txc);
        default: @(posedge rgmii_p_txc);
      endcase
      #2000;
      case (port)
        0: begin low = rgmii_a_txd; valid_low = rgmii_a_tx_ctl; end
        1: begin low = rgmii_b_txd; valid_low = rgmii_b_tx_ctl; end
        default: begin low = rgmii_p_txd; valid_low = rgmii_p_tx_ctl; end
      endcase
      case (port)
        0: @(negedge rgmii_a_txc);
        1: @(negedge rgmii_b_txc);
        default: @(negedge rgmii_p_txc);
      endcase
      #2000;
      case (port)
        0: begin bytes.push_back({rgmii_a_txd, low}); valid_high = rgmii_a_tx_ctl; end
        1: begin bytes.push_back({rgmii_b_txd, low}); valid_high = rgmii_b_tx_ctl; end
        default: begin bytes.push_back({rgmii_p_txd, low}); valid_high = rgmii_p_tx_ctl; end
      endcase
      if (valid_low && !in_frame) begin
        in_frame = 1;
        bytes    = '{bytes[$]};
        start    = $time - t0 - 6000;
      end else if (!valid_low && in_frame) begin
        void'(bytes.pop_back());
        // drop the preamble and SFD, and date the frame at its first address byte
        while (bytes.size() != 0 && bytes[0] == 8'h55) begin
          void'(bytes.pop_front());
          start += 8000;
        end
        if (bytes.size() != 0 && bytes[0] == 8'hD5) begin
          void'(bytes.pop_front());
          start += 8000;
        end
        text = "";
        foreach (bytes[i]) text = {text, $sformatf("%02x", bytes[i])};
        if (port == 2) $fdisplay(obs, "pub %0d %s", start, text);
        else           $fdisplay(obs, "req %s %0d %s", port == 0 ? "a" : "b", start, text);
        in_frame = 0;
        bytes.delete();
      end else if (!in_frame) begin
        bytes.delete();
      end
      if (valid_low != valid_high)
        $fdisplay(obs, "# tx error nibble on port %0d at %0d", port, $time - t0);
    end
  endtask

  // SPI MASTER
  // Mode 0 at 5 MHz, one 14-byte transaction per access. An access starts 400 ns after
  // spi_cs_n rose at the end of the one before, or later as a spigap line asks.
  task automatic spi_access(access_t access);
    byte out_bytes[14];
    byte in_bytes[14];
    out_bytes = '{default: 8'h00};
    out_bytes[0] = access.write ? 8'h02 : 8'h01;
    out_bytes[1] = access.addr[15:8];
    out_bytes[2] = access.addr[7:0];
    {out_bytes[3], out_bytes[4], out_bytes[5], out_bytes[6]} = access.data;
    spi_cs_n = 1'b0;
    #100000;
    for (int i = 0; i < access.bytes; i++) begin
      for (int b = 7; b >= 0; b--) begin
        spi_mosi = out_bytes[i][b];
        #100000;
        spi_sck = 1'b1;
        in_bytes[i][b] = spi_miso;
        #100000;
        spi_sck = 1'b0;
      end
    end
    #100000;
    spi_cs_n = 1'b1;
    spi_free_ps = $time;
    // A transaction cut short never reaches its status byte, so nothing is logged for it.
    if (access.bytes == 14 && !access.write)
      $fdisplay(obs, "reg %0d %04x %02x %02x%02x%02x%02x", $time - t0, access.addr, in_bytes[9],
                in_bytes[10], in_bytes[11], in_bytes[12], in_bytes[13]);
    else if (access.bytes == 14 && in_bytes[9] != 8'h00)
      $fdisplay(obs, "reg %0d %04x %02x write", $time - t0, access.addr, in_bytes[9]);
  endtask

  // BOOK COMMIT MONITOR
  task automatic watch_commits(bit ask);
    string text;
    forever begin
      @(posedge dut.clk_core);
      if (ask ? dut.core.ask_side.mon_wr_en : dut.core.bid_side.mon_wr_en) begin
        logic [25*72-1:0] words;
        logic [8:0]       sym;
        words = ask ? dut.core.ask_side.mon_wr_words : dut.core.bid_side.mon_wr_words;
        sym   = ask ? dut.core.ask_side.mon_wr_sym : dut.core.bid_side.mon_wr_sym;
        text  = "";
        for (int w = 0; w < 25; w++) text = {text, $sformatf(" %018x", words[72*w +: 72])};
        $fdisplay(obs, "commit %s %0d %0d%s", ask ? "ask" : "bid", $time - t0, sym, text);
      end
    end
  endtask

  // DOMAIN RESET MONITOR
  // Logs each domain reset after power-on as the first cycle held and the first cycle
  // released, in the domain's own clock.
  task automatic watch_reset(int domain);
    string  name;
    bit     held, was_held;
    longint start;
    name = domain == 0 ? "rx_a" : domain == 1 ? "rx_b" : domain == 2 ? "core" : domain == 3 ? "tx" : "ctrl";
    was_held = 1;
    start    = -1;
    forever begin
      case (domain)
        0: @(posedge dut.clk_rx_a);
        1: @(posedge dut.clk_rx_b);
        2: @(posedge dut.clk_core);
        3: @(posedge dut.clk_tx);
        default: @(posedge dut.clk_ctrl);
      endcase
      #1;
      case (domain)
        0: held = dut.rst_rx_a;
        1: held = dut.rst_rx_b;
        2: held = dut.rst_core;
        3: held = dut.rst_tx;
        default: held = dut.rst_ctrl;
      endcase
      if (held && !was_held) start = $time - t0 - 1;
      if (!held && was_held && start >= 0)
        $fdisplay(obs, "reset %s %0d %0d", name, start, $time - t0 - 1);
      if (!held && was_held) start = -1;
      was_held = held;
    end
  endtask

  // STATUS AND RESET PINS
  task automatic watch_pins();
    logic [3:0] level, previous;
    bit         first;
    string      names[4] = '{"irq_n", "phy_a_rst_n", "phy_b_rst_n", "phy_p_rst_n"};
    first = 1'b1;
    forever begin
      level = {phy_p_rst_n, phy_b_rst_n, phy_a_rst_n, irq_n};
      for (int i = 0; i < 4; i++)
        if (first || level[i] !== previous[i]) $fdisplay(obs, "pin %s %0d %0d", names[i], $time - t0, level[i]);
      previous = level;
      first    = 1'b0;
      @(irq_n or phy_a_rst_n or phy_b_rst_n or phy_p_rst_n);
    end
  endtask

  // PHY MANAGEMENT MODELS
  // Clause 22 targets at address 1 (PHY A) and 2 (PHY B) on the feed bus and 3 (PHY P) on
  // the publish bus. A target samples MDIO on the rising edge of MDC and drives its read
  // answer 300 ns after the rising edge that ends the bit before, the slowest the clause
  // allows. It starts a frame at any start bit after 32 ones, so a frame cut short is
  // dropped by the preamble of the next. While its reset pin is low it ignores the bus
  // and its registers return to their reset values.
  localparam int     PHY_ADDRESS[3] = '{1, 2, 3};
  localparam longint PHY_DELAY_PS   = 300_000;

  logic [15:0] phy_registers [3][32];
  logic [1:0]  phy_oe = '0;                  // feed bus, publish bus
  logic [1:0]  phy_out = '1;

  assign mdio   = phy_oe[0] ? phy_out[0] : 1'bz;
  assign mdio_p = phy_oe[1] ? phy_out[1] : 1'bz;

  function automatic logic [15:0] phy_reset_value(int phy, int register);
    return 16'(PHY_ADDRESS[phy] << 12) | 16'h0C00 | 16'(register);
  endfunction

  function automatic bit phy_held(int phy);
    case (phy)
      0: return !phy_a_rst_n;
      1: return !phy_b_rst_n;
      default: return !phy_p_rst_n;
    endcase
  endfunction

  task automatic wait_mdc_rise(int bus);
    if (bus == 0) @(posedge mdc);
    else          @(posedge mdc_p);
  endtask

  task automatic phy_drive(int bus, logic value, bit enable);
    #(PHY_DELAY_PS);
    phy_out[bus] = value;
    phy_oe[bus]  = enable;
  endtask

  task automatic run_phy(int phy);
    int          bus, ones, bits;
    logic        sample;
    logic [63:0] history, frame;
    logic [15:0] answer;
    bus = phy == 2 ? 1 : 0;
    ones = 0;
    bits = 0;
    forever begin
      for (int r = 0; r < 32; r++) phy_registers[phy][r] = phy_reset_value(phy, r);
      while (phy_held(phy)) #1000;
      forever begin
        wait_mdc_rise(bus);
        if (phy_held(phy)) break;
        sample  = bus == 0 ? mdio : mdio_p;
        history = {history[62:0], sample === 1'b1};
        if (sample === 1'b0 && ones >= 32) bits = 33;
        else if (bits != 0)                bits++;
        ones = sample === 1'b1 ? ones + 1 : 0;
        if (bits == 0) continue;

        // frame bit k sits at bit 63 - k
        frame = history << (64 - bits);
        if (bits >= 46 && frame[31:28] == 4'b0110 && frame[27:23] == 5'(PHY_ADDRESS[phy])) begin
          if (bits == 46) answer = phy_registers[phy][frame[22:18]];
          if (bits == 47)      fork phy_drive(bus, 1'b0, 1'b1); join_none
          else if (bits >= 48) fork phy_drive(bus, answer[63 - bits], 1'b1); join_none
        end
        if (bits == 64) begin
          if (frame[31:28] == 4'b0110 && frame[27:23] == 5'(PHY_ADDRESS[phy]))
            fork phy_drive(bus, 1'b1, 1'b0); join_none
          if (frame[31:28] == 4'b0101 && frame[27:23] == 5'(PHY_ADDRESS[phy]) && frame[17:16] == 2'b10)
            phy_registers[phy][frame[22:18]] = frame[15:0];
          bits = 0;
        end
      end
      phy_oe[bus] = 1'b0;
      bits = 0;
      ones = 0;
    end
  endtask

  // MANAGEMENT BUS MONITORS
  // Each whole frame is logged with the MDC edges that the other bus saw meanwhile, and a
  // frame in progress when the control domain is reset is logged as cut. A frame is found
  // by its start bit after 32 ones, so a transfer cut in its preamble leaves no line.
  int     mdc_rises[2] = '{0, 0};
  int     frame_bits[2] = '{0, 0};
  longint frame_start[2];
  longint mdc_rise_at[2] = '{-1, -1};
  longint mdc_fall_at[2] = '{-1, -1};
  longint mdc_shortest[2][3];                // period, high, low
  longint mdc_shortest_at[2][3];
  longint frame_period[2] = '{-1, -1};       // shortest MDC period inside a frame
  longint frame_period_at[2];

  task automatic watch_mdio(int bus);
    int          ones, other_before;
    bit          unknown;
    logic        sample;
    logic [63:0] history;
    longint      rises[$];
    ones = 0;
    forever begin
      wait_mdc_rise(bus);
      rises.push_back($time - t0);
      if (rises.size() > 33) void'(rises.pop_front());
      if (frame_bits[bus] != 0 && (frame_period[bus] < 0 || rises[$] - rises[$ - 1] < frame_period[bus])) begin
        frame_period[bus]    = rises[$] - rises[$ - 1];
        frame_period_at[bus] = rises[$];
      end
      sample = bus == 0 ? mdio : mdio_p;
      if (frame_bits[bus] == 0 && sample === 1'b0 && ones >= 32) begin
        frame_bits[bus]  = 33;
        frame_start[bus] = rises[0];
        other_before     = mdc_rises[1 - bus];
        unknown          = 1'b0;
      end else if (frame_bits[bus] != 0) begin
        frame_bits[bus]++;
      end
      if ($isunknown(sample)) unknown = 1'b1;
      history = {history[62:0], sample === 1'b1};
      ones    = sample === 1'b1 ? ones + 1 : 0;
      if (frame_bits[bus] == 64) begin
        $fdisplay(obs, "mdio %s %0d %0d %02b %02b %0d %0d %02b %04x %0d %0d", bus == 0 ? "a" : "p",
                  frame_start[bus], $time - t0, history[31:30], history[29:28], history[27:23],
                  history[22:18], history[17:16], history[15:0], mdc_rises[1 - bus] - other_before,
                  unknown);
        frame_bits[bus] = 0;
      end
    end
  endtask

  task automatic note_mdc(int bus, int kind, longint length);
    if (length < mdc_shortest[bus][kind] || mdc_shortest[bus][kind] < 0) begin
      mdc_shortest[bus][kind]    = length;
      mdc_shortest_at[bus][kind] = $time - t0;
    end
  endtask

  task automatic watch_mdc(int bus);
    logic level;
    forever begin
      if (bus == 0) @(mdc);
      else          @(mdc_p);
      level = bus == 0 ? mdc : mdc_p;
      if (level === 1'b1) begin
        mdc_rises[bus]++;
        if (mdc_rise_at[bus] >= 0) note_mdc(bus, 0, $time - t0 - mdc_rise_at[bus]);
        if (mdc_fall_at[bus] >= 0) note_mdc(bus, 2, $time - t0 - mdc_fall_at[bus]);
        mdc_rise_at[bus] = $time - t0;
      end else begin
        if (mdc_rise_at[bus] >= 0) note_mdc(bus, 1, $time - t0 - mdc_rise_at[bus]);
        mdc_fall_at[bus] = $time - t0;
      end
    end
  endtask

  // Through a control reset MDC may only finish the high time it was in (6 ctrl cycles)
  // and must then stay low, and MDIO stays undriven for 1 us after it, before any new
  // command can arrive.
  task automatic watch_mdio_reset();
    longint held;
    int     mdc_high, driven, after, cycles;
    bit     seen_low;
    forever begin
      @(posedge dut.rst_ctrl);
      held = $time - t0;
      for (int bus = 0; bus < 2; bus++)
        if (frame_bits[bus] != 0) begin
          $fdisplay(obs, "mdio %s %0d %0d cut %0d", bus == 0 ? "a" : "p", frame_start[bus], held,
                    frame_bits[bus]);
          frame_bits[bus] = 0;
        end
      mdc_high = 0;
      driven   = 0;
      after    = 0;
      cycles   = 0;
      seen_low = 1'b0;
      while (after < 25) begin
        @(posedge clk_25m);
        #1;
        cycles++;
        if (mdc === 1'b0 && mdc_p === 1'b0) seen_low = 1'b1;
        if (dut.rst_ctrl && (mdc !== 1'b0 || mdc_p !== 1'b0) && (seen_low || cycles > 6)) mdc_high++;
`ifndef TB_NETLIST
        if (dut.mdio_oe || dut.mdio_p_oe) driven++;
`endif
        if (!dut.rst_ctrl) after++;
      end
`ifdef TB_NETLIST
      $fdisplay(obs, "mdioidle %0d %0d %0d -", held, $time - t0, mdc_high);
`else
      $fdisplay(obs, "mdioidle %0d %0d %0d %0d", held, $time - t0, mdc_high, driven);
`endif
    end
  endtask

  // INTERNAL CHECKS
  // These read the control registers and the merge's stream to the publisher, which a
  // netlist flattens, so the netlist build leaves them out and says so.
`ifndef TB_NETLIST
  // irq_n is a register of the ctrl domain, one cycle behind IRQ_STATUS and IRQ_ENABLE.
  int     irq_checked = 0, irq_wrong = 0;
  longint irq_first_wrong = -1;
  bit     running = 1'b0;

  always @(posedge clk_25m) begin
    logic expected;
    expected = !(|(dut.control.regs.irq_status & dut.control.regs.irq_enable));
    #1;
    if (running) begin
      irq_checked++;
      if (irq_n !== expected) begin
        irq_wrong++;
        if (irq_first_wrong < 0) irq_first_wrong = $time - t0;
      end
    end
  end

  // A scrub's double-bit report runs from the side raising scrub_dbe_valid to the merge's
  // scrub-clear token of that side and symbol. The messages in it are the OPENs of the
  // symbol that reach the side before the merge takes the report, since the side marks
  // the first OPEN after that as the scrub-clear unit.
  typedef struct {
    bit     ask;
    int     sym;
    longint reported, taken, cleared;
    int     messages;
  } report_t;

  report_t reports[$];
  report_t open_report[2];
  bit      report_open[2] = '{0, 0};

  task automatic watch_scrub_reports(bit ask);
    bit valid, ready, valid_before;
    valid_before = 1'b0;
    forever begin
      @(posedge dut.clk_core);
      valid = ask ? dut.core.ask_scrub_valid : dut.core.bid_scrub_valid;
      ready = ask ? dut.core.ask_scrub_ready : dut.core.bid_scrub_ready;
      if (report_open[ask] && open_report[ask].taken < 0
          && (ask ? dut.core.ask_op_valid && dut.core.ask_op_ready
                                   : dut.core.bid_op_valid && dut.core.bid_op_ready)
          && (ask ? dut.core.ask_op_code : dut.core.bid_op_code) == fh_pkg::OP_OPEN
          && (ask ? dut.core.ask_op_sym : dut.core.bid_op_sym) == 9'(open_report[ask].sym))
        open_report[ask].messages++;
      if (report_open[ask] && dut.core.tk_valid && dut.core.tk_ready && dut.core.tk_kind == fh_pkg::TK_SCRUB_CLEAR
          && dut.core.tk_sym == 9'(open_report[ask].sym) && (ask ? dut.core.tk_ask : dut.core.tk_bid)) begin
        open_report[ask].cleared = $time - t0;
        reports.push_back(open_report[ask]);
        report_open[ask] = 1'b0;
      end
      if (valid && !valid_before && !report_open[ask]) begin
        report_open[ask]          = 1'b1;
        open_report[ask].ask      = ask;
        open_report[ask].sym      = ask ? dut.core.ask_scrub_sym : dut.core.bid_scrub_sym;
        open_report[ask].reported = $time - t0;
        open_report[ask].taken    = -1;
        open_report[ask].cleared  = -1;
        open_report[ask].messages = 0;
      end
      if (report_open[ask] && valid && ready) open_report[ask].taken = $time - t0;
      valid_before = valid;
    end
  endtask

  // A double-bit report of a symbol, whether a scrub or an aborted message raised it,
  // holds until the side result that the merge's scrub-clear token for that symbol takes.
  // Every result of the symbol from that side in between must carry the double-bit flag,
  // because each of their OPENs must load the row as damaged.
  bit     flag_window[2][512];
  bit     flag_closing[2][512];
  int     flag_windows[2] = '{0, 0};
  int     flag_results[2] = '{0, 0};
  int     flag_missing[2] = '{0, 0};
  longint flag_first_missing[2] = '{-1, -1};

  task automatic watch_report_flags(bit ask);
    logic [8:0] sym;
    forever begin
      @(posedge dut.clk_core);
      // a core reset drops every report with the rows it cleared
      if (dut.rst_core) begin
        foreach (flag_window[ask][s]) begin
          flag_window[ask][s]  = 1'b0;
          flag_closing[ask][s] = 1'b0;
        end
        continue;
      end
      if (dut.core.tk_valid && dut.core.tk_ready && dut.core.tk_kind == fh_pkg::TK_SCRUB_CLEAR
          && (ask ? dut.core.tk_ask : dut.core.tk_bid) && flag_window[ask][dut.core.tk_sym])
        flag_closing[ask][dut.core.tk_sym] = 1'b1;
      if (ask ? dut.core.ask_res_valid && dut.core.ask_res_ready : dut.core.bid_res_valid && dut.core.bid_res_ready) begin
        sym = ask ? dut.core.ask_res_sym : dut.core.bid_res_sym;
        if (flag_window[ask][sym]) begin
          flag_results[ask]++;
          if (!(ask ? dut.core.ask_res_dbe : dut.core.bid_res_dbe)) begin
            flag_missing[ask]++;
            if (flag_first_missing[ask] < 0) flag_first_missing[ask] = $time - t0;
          end
          if (flag_closing[ask][sym]) begin
            flag_window[ask][sym]  = 1'b0;
            flag_closing[ask][sym] = 1'b0;
          end
        end
      end
      if (ask ? dut.core.ask_scrub_valid : dut.core.bid_scrub_valid) begin
        sym = ask ? dut.core.ask_scrub_sym : dut.core.bid_scrub_sym;
        if (!flag_window[ask][sym]) begin
          flag_window[ask][sym] = 1'b1;
          flag_windows[ask]++;
        end
      end
    end
  endtask

  task automatic close_internal_checks();
    running = 1'b0;
    for (int side = 0; side < 2; side++) begin
      int unclosed;
      unclosed = 0;
      foreach (flag_window[side][sym]) unclosed += int'(flag_window[side][sym]);
      $fdisplay(obs, "assert reportflags %s %s %0d %0d %0d %0d %0d", side ? "ask" : "bid",
                flag_missing[side] == 0 && unclosed == 0 ? "pass" : "fail", flag_windows[side],
                flag_results[side], flag_missing[side], unclosed, flag_first_missing[side]);
    end
    for (int side = 0; side < 2; side++)
      if (report_open[side]) reports.push_back(open_report[side]);
    foreach (reports[i])
      $fdisplay(obs, "scrub %s %0d %0d %0d %0d %0d", reports[i].ask ? "ask" : "bid", reports[i].sym,
                reports[i].reported, reports[i].taken, reports[i].cleared, reports[i].messages);
    $fdisplay(obs, "assert irq_registered %s %0d %0d %0d", irq_wrong == 0 && irq_checked > 0 ? "pass" : "fail",
              irq_checked, irq_wrong, irq_first_wrong);
    foreach (windows[w]) begin
      int most;
      most = -1;
      foreach (reports[i])
        if (reports[i].ask == windows[w].ask && reports[i].sym == windows[w].sym && reports[i].cleared >= 0
            && int'(reports[i].messages) > most)
          most = reports[i].messages;
      assert (most >= windows[w].messages)
        $fdisplay(obs, "assert scrubwindow %s %0d pass %0d", windows[w].ask ? "ask" : "bid", windows[w].sym, most);
      else
        $fdisplay(obs, "assert scrubwindow %s %0d fail %0d", windows[w].ask ? "ask" : "bid", windows[w].sym, most);
    end
  endtask
`else
  bit running = 1'b0;

  task automatic close_internal_checks();
    $fdisplay(obs, "assert irq_registered skipped netlist");
    $fdisplay(obs, "assert reportflags bid skipped netlist");
    $fdisplay(obs, "assert reportflags ask skipped netlist");
    foreach (windows[w])
      $fdisplay(obs, "assert scrubwindow %s %0d skipped netlist", windows[w].ask ? "ask" : "bid", windows[w].sym);
  endtask
`endif

  // MAIN
  initial begin
    string stim_path, obs_path;
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim=");
    if (!$value$plusargs("obs=%s", obs_path))   $fatal(1, "no +obs=");
    load_stimulus(stim_path);
    obs = $fopen(obs_path, "w");
    if (obs == 0) $fatal(1, "cannot write %s", obs_path);
    rgmii_a_rx_ctl = 1'b0; rgmii_b_rx_ctl = 1'b0; rgmii_p_rx_ctl = 1'b0;
    rgmii_a_rxd = 4'd0; rgmii_b_rxd = 4'd0; rgmii_p_rxd = 4'd0;

    #1000000;
    board_rst_n = 1'b1;
    t0 = $time;

    foreach (mdc_shortest[bus, kind]) mdc_shortest[bus][kind] = -1;
    running = 1'b1;

    fork
      drive_port(0, frames_a);
      drive_port(1, frames_b);
      forever send_byte(2, {4'd0, link_up[2] ? 4'b1101 : 4'b0000}, 1'b0);
      watch_tx(0);
      watch_tx(1);
      watch_tx(2);
      watch_commits(1'b0);
      watch_commits(1'b1);
      watch_reset(0);
      watch_reset(1);
      watch_reset(2);
      watch_reset(3);
      watch_reset(4);
      watch_pins();
      run_phy(0);
      run_phy(1);
      run_phy(2);
      watch_mdio(0);
      watch_mdio(1);
      watch_mdc(0);
      watch_mdc(1);
      watch_mdio_reset();
`ifndef TB_NETLIST
      watch_scrub_reports(1'b0);
      watch_scrub_reports(1'b1);
      watch_report_flags(1'b0);
      watch_report_flags(1'b1);
`endif
      forever begin
        if (events.size() != 0 && $time - t0 >= events[0].time_ps) begin
          event_t item;
          item = events.pop_front();
          if (item.period_ps != 0) period_ps[item.port] = item.period_ps;
          else if (item.is_clock)  clock_run[item.port] = item.on;
          else                     link_up[item.port] = item.on;
        end else begin
          #1000;
        end
      end
      forever begin
        if (board_at_ps.size() != 0 && $time - t0 >= board_at_ps[0]) begin
          board_rst_n = 1'b0;
          #(board_for_ps[0]);
          board_rst_n = 1'b1;
          void'(board_at_ps.pop_front());
          void'(board_for_ps.pop_front());
        end else begin
          #1000;
        end
      end
      forever begin
        if (accesses.size() != 0 && $time - t0 >= accesses[0].time_ps) begin
          access_t access;
          access = accesses.pop_front();
          if ($time < spi_free_ps + access.gap_ps) #(spi_free_ps + access.gap_ps - $time);
          spi_access(access);
        end else begin
          #10000;
        end
      end
    join_none

    wait ($time - t0 >= end_ps);
    if (accesses.size() != 0)
      $fdisplay(obs, "# %0d SPI accesses not run", accesses.size());
    for (int bus = 0; bus < 2; bus++) begin
      $fdisplay(obs, "mdc %s %0d %0d %0d %0d %0d %0d %0d", bus == 0 ? "a" : "p", mdc_rises[bus],
                mdc_shortest[bus][0], mdc_shortest_at[bus][0], mdc_shortest[bus][1], mdc_shortest_at[bus][1],
                mdc_shortest[bus][2], mdc_shortest_at[bus][2]);
      $fdisplay(obs, "mdcframe %s %0d %0d", bus == 0 ? "a" : "p", frame_period[bus], frame_period_at[bus]);
    end
    close_internal_checks();
    $fclose(obs);
    $finish;
  end

endmodule
