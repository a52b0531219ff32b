// Symbol name table with four-slot probing, per-symbol configuration and enable events.
module symbol_table
  import fh_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   por_core,

  // LOOKUP
  input  logic                   lookup_request,
  input  logic [9:0]             lookup_hash,
  input  logic [127:0]           lookup_name,
  input  logic [4:0]             lookup_length,
  output logic                   lookup_done,
  output logic                   lookup_found,
  output logic [SYM_W-1:0]       lookup_index,
  output logic                   lookup_enable,
  output logic [3:0]             lookup_price_scale,
  output logic [3:0]             lookup_qty_scale,

  // ENABLE EVENTS
  output logic                   enable_valid,
  input  logic                   enable_ready,
  output logic [SYM_W-1:0]       enable_sym,
  output logic [NUM_SYMBOLS-1:0] sym_enable,

  // REGISTER BUS
  input  logic                   rg_valid,
  input  logic                   rg_write,
  input  logic [15:0]            rg_addr,
  input  logic [31:0]            rg_wdata,
  output logic                   rg_ack,
  output logic [31:0]            rg_rdata
);

  localparam int SLOT_W      = 1 + 5 + SYM_W + 128;   // valid, length, index, name
  localparam int EVENT_DEPTH = 16;

  // MEMORIES
  // No lookup or host read uses data from a read that met a write, so synthesis is told
  // to leave out the collision bypass, which would sit on the lookup path.
  (* no_rw_check *) logic [SLOT_W-1:0] slots [SYMTAB_SLOTS];
  (* no_rw_check *) logic [8:0]        settings [NUM_SYMBOLS];   // {enable, qty scale, price scale}

  logic              slot_write;
  logic [9:0]        slot_write_addr;
  logic [SLOT_W-1:0] slot_write_data;
  logic [9:0]        slot_read_addr;
  logic [SLOT_W-1:0] slot_q;

  logic              setting_write;
  logic [SYM_W-1:0]  setting_write_addr;
  logic [8:0]        setting_write_data;
  logic [SYM_W-1:0]  setting_read_addr;
  logic [8:0]        setting_q;

  always_ff @(posedge clk_core) begin
    if (slot_write) slots[slot_write_addr] <= slot_write_data;
  end

  always_ff @(posedge clk_core) begin
    slot_q <= slots[slot_read_addr];
  end

  always_ff @(posedge clk_core) begin
    if (setting_write) settings[setting_write_addr] <= setting_write_data;
  end

  always_ff @(posedge clk_core) begin
    setting_q <= settings[setting_read_addr];
  end

  // POWER-ON SWEEP
  // Block RAM keeps its contents through a board reset, so every slot and setting word
  // is zeroed after por_core. Lookups and host accesses wait the 1,024 cycles.
  logic       clearing;
  logic [9:0] clear_addr;

  always_ff @(posedge clk_core) begin
    if (por_core) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == 10'd1023) clearing <= 1'b0;
    end
  end

  // HOST REQUEST
  logic        host_pending;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_second;          // second cycle of a read or a setting write
  logic        in_window;

  assign in_window = (rg_addr[15:13] == 3'b001) || (rg_addr[15:9] == 7'h20);

  logic             host_table;
  logic [2:0]       host_word;
  logic [9:0]       host_slot;
  logic [SYM_W-1:0] host_sym;

  assign host_table = host_addr[13];
  assign host_word  = host_addr[2:0];
  assign host_slot  = host_addr[12:3];
  assign host_sym   = host_addr[SYM_W-1:0];

  // ENABLE EVENT QUEUE
  logic [SYM_W-1:0] events [EVENT_DEPTH];
  logic [3:0]       event_read;
  logic [3:0]       event_write;
  logic [4:0]       event_count;
  logic             event_push;
  logic             event_pop;
  logic [SYM_W-1:0] event_sym;

  assign enable_valid = (event_count != 5'd0) && !rst_core;
  assign enable_sym   = events[event_read];
  assign event_pop    = enable_valid && enable_ready;

  always_ff @(posedge clk_core) begin
    if (event_push) events[event_write] <= event_sym;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (event_push) event_write <= event_write + 1'b1;
      if (event_pop)  event_read  <= event_read + 1'b1;
      event_count <= event_count + {4'd0, event_push} - {4'd0, event_pop};
    end
  end

  // ACCESS ORDER
  // Host accesses and lookups never overlap, so a lookup sees the table of one moment.
  // A setting write that waits for room in the event queue does not hold lookups back,
  // because the queue drains only between messages.
  logic host_ready;
  logic host_go;
  logic active;
  logic start;

  assign host_ready = host_pending && !clearing
                      && !(host_write && !host_table && event_count == 5'(EVENT_DEPTH));
  assign host_go    = host_ready && !active && !host_second;
  assign start      = lookup_request && !active && !lookup_done && !host_ready && !clearing && !rst_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      host_pending <= 1'b0;
      host_second  <= 1'b0;
    end else if (rg_valid && in_window && !host_pending) begin
      host_pending <= 1'b1;
      host_write   <= rg_write;
      host_addr    <= rg_addr[13:0];
      host_wdata   <= rg_wdata;
    end else if (host_second) begin
      host_pending <= 1'b0;
      host_second  <= 1'b0;
    end else if (host_go) begin
      host_second  <= !host_write || !host_table;
      host_pending <= !host_write || !host_table;
    end
  end

  // STAGED NAME
  logic [127:0] staged_name;

  always_ff @(posedge clk_core) begin
    if (por_core) begin
      staged_name <= '0;
    end else if (host_go && host_write && host_table && !host_word[2]) begin
      staged_name[{~host_word[1:0], 5'd0} +: 32] <= host_wdata;
    end
  end

  // LOOKUP PROBES
  logic             issue;
  logic [2:0]       issued;
  logic [9:0]       base;
  logic [127:0]     name_q;
  logic [4:0]       length_q;
  logic             data_valid;
  logic             data_last;
  logic             compare_valid;
  logic             compare_last;
  logic [66:0]      equal_q;
  logic [SYM_W-1:0] index_q;
  logic             match;

  logic             finish;
  logic             probe;

  assign match  = compare_valid && (&equal_q);
  assign finish = active && compare_valid && (match || compare_last);
  assign probe  = active && !finish && issued < 3'(SYMTAB_PROBES);
  assign issue  = start || probe;

  always_ff @(posedge clk_core) begin
    if (rst_core || finish) begin
      active        <= 1'b0;
      data_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      if (start) active <= 1'b1;
      data_valid    <= issue;
      compare_valid <= data_valid;
    end
  end

  // The request fields are taken in every idle cycle rather than on start, because start
  // comes late from the merge's lane decision. The probe count and the last flags run
  // free of finish, because only the valid flags above are read with them.
  always_ff @(posedge clk_core) begin
    if (!active) begin
      base     <= lookup_hash;
      name_q   <= lookup_name;
      length_q <= lookup_length;
    end
    issued       <= active ? issued + {2'd0, issued < 3'(SYMTAB_PROBES)} : 3'd1;
    data_last    <= active && issued == 3'(SYMTAB_PROBES - 1);
    compare_last <= data_last;

    // Two bits are compared per flop to keep a single logic level after the block RAM,
    // whose output is unregistered and arrives late.
    for (int b = 0; b < 64; b++) equal_q[b] <= slot_q[2*b +: 2] == name_q[2*b +: 2];
    equal_q[64] <= slot_q[SLOT_W-1] && slot_q[SLOT_W-6] == length_q[0];
    equal_q[65] <= slot_q[SLOT_W-4 -: 2] == length_q[2:1];
    equal_q[66] <= slot_q[SLOT_W-2 -: 2] == length_q[4:3];
    index_q     <= slot_q[128 +: SYM_W];
  end

  // The first probe reads the request's hash in every idle cycle without a host access,
  // so start selects nothing on the block RAM address. A read that no probe or host access
  // asked for is never compared or answered.
  // The setting word of each probed slot's index is read while that slot is compared,
  // so the scales and the enable bit arrive in the same cycle as the match.
  assign slot_read_addr    = active ? base + {7'd0, issued} : (host_ready ? host_slot : lookup_hash);
  assign setting_read_addr = data_valid ? slot_q[128 +: SYM_W] : host_sym;

  // RESULT
  // The result is registered once more, because the setting word comes from block RAM
  // late in the cycle and the merge acts on it at once.
  always_ff @(posedge clk_core) begin
    if (rst_core) lookup_done <= 1'b0;
    else          lookup_done <= finish;
    lookup_found       <= match;
    lookup_index       <= index_q;
    lookup_enable      <= setting_q[8];
    lookup_qty_scale   <= setting_q[7:4];
    lookup_price_scale <= setting_q[3:0];
  end

  // HOST WRITES
  logic host_setting_write;
  logic enabling;

  assign host_setting_write = host_second && host_write;
  assign enabling           = host_wdata[0] && !setting_q[8];

  // The event is queued a cycle after its setting write to keep the block RAM output
  // off the queue counter. A lookup takes at least three cycles, so the merge still sees
  // the event before it acts on a lookup that saw the new setting.
  always_ff @(posedge clk_core) begin
    if (rst_core) event_push <= 1'b0;
    else          event_push <= host_setting_write && enabling;
    event_sym <= host_sym;
  end

  // The sweep writes zero slots. host_wdata has no reset and holds the last access to
  // the window, so its fields are masked. The staged name needs no mask, because
  // por_core clears it and no host access is served until the sweep ends.
  logic [SYM_W+5:0] slot_fields;             // valid, length, index

  assign slot_fields        = clearing ? '0 : {host_wdata[31], host_wdata[20:16], host_wdata[SYM_W-1:0]};
  assign slot_write         = clearing || (host_go && host_write && host_table && host_word == 3'd4);
  assign slot_write_addr    = clearing ? clear_addr : host_slot;
  assign slot_write_data    = {slot_fields, staged_name};
  assign setting_write      = clearing || host_setting_write;
  assign setting_write_addr = clearing ? clear_addr[SYM_W-1:0] : host_sym;
  assign setting_write_data = clearing ? '0 : {host_wdata[0], host_wdata[11:8], host_wdata[7:4]};

  always_ff @(posedge clk_core) begin
    if (por_core) begin
      sym_enable <= '0;
    end else if (host_setting_write) begin
      sym_enable[host_sym] <= host_wdata[0];
    end
  end

  // HOST ANSWER
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (host_table) begin
      case (host_word)
        3'd0: read_data = slot_q[127:96];
        3'd1: read_data = slot_q[95:64];
        3'd2: read_data = slot_q[63:32];
        3'd3: read_data = slot_q[31:0];
        3'd4: read_data = {slot_q[SLOT_W-1], 10'd0, slot_q[SLOT_W-2 -: 5], 7'd0, slot_q[128 +: SYM_W]};
        default: read_data = '0;
      endcase
    end else begin
      read_data = {20'd0, setting_q[7:4], setting_q[3:0], 3'd0, setting_q[8]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rg_ack   <= 1'b0;
      rg_rdata <= '0;
    end else begin
      rg_ack   <= (host_second || (host_go && host_write && host_table))
                  && !(host_table && host_word > 3'd4);
      rg_rdata <= (host_second && !host_write) ? read_data : '0;
    end
  end

endmodule
