// ===========================================================================
// reg_bank.sv  Registers, tables, COMMIT and interrupts
// ===========================================================================

module reg_bank
  import bf_pkg::*;
  import host_pkg::*;
(
  input  logic                clk_ctl,
  input  logic                rst_ctl,

  // register bus
  input  logic                bus_req,
  input  logic                bus_write,
  input  logic [31:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  input  logic                bus_ahead,
  input  logic [7:0]          bus_error,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata,
  output logic [7:0]          bus_status,
  output logic                bus_counted,

  // result queue
  input  logic [14:0]         level,
  input  logic                peek_restart,
  input  logic                peek_valid,
  input  logic [31:0]         peek_data,
  output logic                peek_next,
  input  logic                queue_in_reset,
  input  logic [15:0]         pings_dropped,
  input  logic                ping_complete,
  input  logic                ping_dropped,

  // beam capture
  output logic                capture_arm,
  input  logic                capture_done,
  input  logic [31:0]         capture_ping,
  input  logic [31:0]         capture_commit,
  output logic [10:0]         capture_address,
  input  logic [31:0]         capture_data,

  // snapshot tables
  output logic                cal_wr_en,
  output logic                cal_wr_bank,
  output logic [6:0]          cal_wr_element,
  output logic [31:0]         cal_wr_data,
  output logic                wgt_wr_en,
  output logic                wgt_wr_bank,
  output logic [8:0]          wgt_wr_addr,
  output logic [15:0]         wgt_wr_data,

  // configuration
  input  logic                cfg_req,
  output logic                cfg_send,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_busy,
  input  logic                apply_done,
  input  logic [1:0]          apply_tag,
  input  logic                start_late,
  output logic                run,
  output logic [29:0]         start_index,
  output logic                run_send,

  // status
  input  logic [31:0]         timebase,
  input  logic                pll_locked,
  input  logic [7:0]          cards_locked,
  input  logic [7:0]          cards_dropped,
  input  logic [7:0]          card_drop_toggle,
  input  logic [8*32-1:0]     card_counters,
  input  logic                tag_error,
  input  logic [3:0]          domain_in_reset,
  output logic [3:0]          soft_reset,
  output logic                irq_n
);

  typedef enum logic [1:0] {IDLE, TABLE, QUEUE} access_t;

  access_t access;
  logic    dp_in_reset, est_in_reset, dl_in_reset, queue_refused;

  assign dp_in_reset   = domain_in_reset[0];
  assign est_in_reset  = domain_in_reset[1];
  assign dl_in_reset   = domain_in_reset[2];
  assign queue_refused = queue_in_reset || est_in_reset || domain_in_reset[3];

  // =========================================================================
  // Address decode
  // =========================================================================
  logic aligned, in_regs, in_cal, in_weight, in_queue, in_capture;

  assign aligned    = bus_addr[1:0] == 2'b00;
  assign in_regs    = bus_addr[31:8]  == 24'h0;
  assign in_cal     = bus_addr[31:9]  == WIN_CAL[31:9];
  assign in_weight  = bus_addr[31:11] == WIN_WEIGHT[31:11];
  assign in_queue   = bus_addr[31:16] == WIN_QUEUE[31:16];
  assign in_capture = bus_addr[31:13] == WIN_CAPTURE[31:13];

  // =========================================================================
  // Registers
  // =========================================================================
  // shadow
  logic [23:0] period;
  logic [11:0] tx_length, blanking;
  logic [8:0]  cells, window;
  logic [6:0]  cell_length, code_length;
  logic [1:0]  lag_ratio;
  logic [31:0] code_lo, code_hi;
  logic [3:0]  gain;
  logic [15:0] sound_speed;

  // snapshot
  logic [23:0] snap_period;
  logic [11:0] snap_tx_length, snap_blanking;
  logic [8:0]  snap_cells, snap_window;
  logic [6:0]  snap_cell_length, snap_code_length;
  logic [1:0]  snap_lag_ratio;
  logic [63:0] snap_code;
  logic [3:0]  snap_gain;
  logic [15:0] snap_sound_speed;
  logic [31:0] snap_count;
  logic [14:0] snap_rx_length;

  // control and status
  logic [31:0]         commit_count;
  logic [IRQ_BITS-1:0] irq_status, irq_enable, irq_view;
  logic [14:0]         queue_threshold;
  logic                level_reached;
  logic [31:0]         error_count, last_error_addr;
  logic [8:0]          last_error;
  logic                config_error;
  logic                copying, cutoff_busy, cutoff_held, commit_busy;

  assign commit_busy   = copying || cutoff_busy || cutoff_held;
  assign level_reached = queue_threshold != '0 && level >= queue_threshold;
  assign irq_view      = {irq_status[IRQ_BITS-1:IRQ_LEVEL+1], level_reached};

  logic [31:0] reg_value;
  logic        reg_mapped, reg_read_only, reg_refused;

  always_comb begin
    reg_value     = '0;
    reg_mapped    = 1'b1;
    reg_read_only = 1'b0;
    reg_refused   = 1'b0;
    case (bus_addr[7:0])
      REG_ID: begin
        reg_value     = ID_VALUE;
        reg_read_only = 1'b1;
      end
      REG_VERSION: begin
        reg_value     = VERSION_VALUE;
        reg_read_only = 1'b1;
      end
      REG_STATUS: begin
        reg_value     = {cards_dropped, cards_locked, 4'h0, domain_in_reset,
                         1'b0, capture_done, copying, tag_error, config_error,
                         run && !dl_in_reset, commit_busy, pll_locked};
        reg_read_only = 1'b1;
      end
      REG_CONTROL:         reg_value = {31'h0, run};
      REG_COMMIT:          reg_value = commit_count;
      REG_START_INDEX:     reg_value = {2'b00, start_index};
      REG_TIMEBASE: begin
        reg_value     = timebase;
        reg_read_only = 1'b1;
        reg_refused   = !pll_locked;
      end
      REG_QUEUE_LEVEL: begin
        reg_value     = {17'h0, level};
        reg_read_only = 1'b1;
        reg_refused   = queue_refused;
      end
      REG_PINGS_DROPPED: begin
        reg_value     = {16'h0, pings_dropped};
        reg_read_only = 1'b1;
        reg_refused   = est_in_reset;
      end
      REG_IRQ_STATUS:      reg_value = {26'h0, irq_view};
      REG_IRQ_ENABLE:      reg_value = {26'h0, irq_enable};
      REG_QUEUE_THRESHOLD: reg_value = {17'h0, queue_threshold};
      REG_ERROR_COUNT: begin
        reg_value     = error_count;
        reg_read_only = 1'b1;
      end
      REG_LAST_ERROR_ADDR: begin
        reg_value     = last_error_addr;
        reg_read_only = 1'b1;
      end
      REG_LAST_ERROR: begin
        reg_value     = {23'h0, last_error};
        reg_read_only = 1'b1;
      end
      REG_CAPTURE_PING: begin
        reg_value     = capture_ping;
        reg_read_only = 1'b1;
        reg_refused   = est_in_reset;
      end
      REG_CAPTURE_COMMIT: begin
        reg_value     = capture_commit;
        reg_read_only = 1'b1;
        reg_refused   = est_in_reset;
      end
      REG_PERIOD:          reg_value = {8'h0, period};
      REG_TX_LENGTH:       reg_value = {20'h0, tx_length};
      REG_BLANKING:        reg_value = {20'h0, blanking};
      REG_CELLS:           reg_value = {23'h0, cells};
      REG_CELL_LENGTH:     reg_value = {25'h0, cell_length};
      REG_WINDOW:          reg_value = {23'h0, window};
      REG_CODE_LENGTH:     reg_value = {25'h0, code_length};
      REG_LAG_RATIO:       reg_value = {30'h0, lag_ratio};
      REG_CODE_LO:         reg_value = code_lo;
      REG_CODE_HI:         reg_value = code_hi;
      REG_GAIN:            reg_value = {28'h0, gain};
      REG_SOUND_SPEED:     reg_value = {16'h0, sound_speed};
      default:
        if (bus_addr[7:5] == REG_CARD_COUNTERS[7:5]) begin
          reg_value     = card_counters[32*bus_addr[4:2] +: 32];
          reg_read_only = 1'b1;
          reg_refused   = dp_in_reset;
        end else
          reg_mapped = 1'b0;
    endcase
  end

  // =========================================================================
  // Access status
  // =========================================================================
  logic       commit_write, table_write, take, log_only;
  logic [7:0] status;

  assign take         = bus_req && !bus_ack && access == IDLE;
  assign log_only     = bus_error != ST_OK;
  assign commit_write = bus_write && in_regs && bus_addr[7:0] == REG_COMMIT;
  assign table_write  = bus_write && (in_cal || in_weight);

  always_comb begin
    status = ST_OK;
    if (log_only)
      status = bus_error;
    else if (!aligned)
      status = ST_UNMAPPED;
    else if (in_regs) begin
      if (!reg_mapped || (bus_write && reg_read_only))
        status = ST_UNMAPPED;
      else if (!bus_write && reg_refused)
        status = ST_REFUSED;
      else if (commit_write && (dp_in_reset || dl_in_reset))
        status = ST_REFUSED;
      else if (commit_write && (commit_busy || cfg_req))
        status = ST_BUSY;
    end else if (in_cal || in_weight) begin
      if (table_write && copying)
        status = ST_BUSY;
    end else if (in_queue) begin
      if (bus_write)
        status = ST_UNMAPPED;
      else if (queue_refused)
        status = ST_REFUSED;
    end else if (in_capture) begin
      if (bus_write)
        status = ST_UNMAPPED;
      else if (est_in_reset)
        status = ST_REFUSED;
    end else
      status = ST_UNMAPPED;
  end

  // =========================================================================
  // Shadow tables
  // =========================================================================
  // One read port each, shared by the host and the commit copy. A host read
  // takes the port and the copy waits one cycle. The bitstream sets every
  // calibration word to gain 1.0 and every weight to 0x7FFF.
  logic [31:0] cal_ram [128];
  logic [15:0] weight_ram [512];
  logic [31:0] cal_q;
  logic [15:0] weight_q;
  logic [6:0]  cal_read_addr;
  logic [8:0]  weight_read_addr;
  logic        host_table_read, copy_step, copy_running, copy_read;
  logic [8:0]  copy_index, copy_read_index;

  initial
    for (int i = 0; i < 512; i++) begin
      weight_ram[i] = 16'h7FFF;
      if (i < 128) cal_ram[i] = 32'h4000_0000;
    end

  assign host_table_read  = take && !bus_write && status == ST_OK && (in_cal || in_weight);
  assign capture_address  = bus_addr[12:2];
  assign copy_step        = copy_running && !host_table_read;
  assign cal_read_addr    = host_table_read ? bus_addr[8:2]  : copy_index[6:0];
  assign weight_read_addr = host_table_read ? bus_addr[10:2] : copy_index;

  always_ff @(posedge clk_ctl) begin
    if (take && table_write && status == ST_OK && in_cal)
      cal_ram[bus_addr[8:2]] <= bus_wdata;
    cal_q <= cal_ram[cal_read_addr];
  end

  always_ff @(posedge clk_ctl) begin
    if (take && table_write && status == ST_OK && in_weight)
      weight_ram[bus_addr[10:2]] <= bus_wdata[15:0];
    weight_q <= weight_ram[weight_read_addr];
  end

  // =========================================================================
  // Bus access
  // =========================================================================
  logic [1:0] settle;
  logic       access_cal, access_capture;
  logic       log_error;
  logic       commit_accept;

  assign commit_accept = take && commit_write && status == ST_OK;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      access         <= IDLE;
      settle         <= '0;
      access_cal     <= 1'b0;
      access_capture <= 1'b0;
      bus_ack        <= 1'b0;
      bus_rdata      <= '0;
      bus_status     <= ST_OK;
      bus_counted    <= 1'b0;
      peek_next      <= 1'b0;
    end else begin
      bus_ack     <= 1'b0;
      bus_counted <= 1'b0;
      peek_next   <= 1'b0;

      // The queue shows the next word PEEK_SETTLE edges after it samples
      // peek_restart or peek_next.
      if (peek_restart)        settle <= 2'(PEEK_SETTLE - 1);
      else if (settle != 2'd0) settle <= settle - 1'b1;

      case (access)
        IDLE:
          if (take) begin
            access_cal     <= in_cal;
            access_capture <= in_capture;
            if (status == ST_OK && !bus_write && (in_cal || in_weight || in_capture))
              access <= TABLE;
            else if (status == ST_OK && !bus_write && in_queue)
              access <= QUEUE;
            else begin
              bus_ack    <= 1'b1;
              bus_status <= status;
              bus_rdata  <= (status == ST_OK && !bus_write) ? reg_value : 32'h0;
            end
          end

        TABLE: begin
          access     <= IDLE;
          bus_ack    <= 1'b1;
          bus_status <= ST_OK;
          bus_rdata  <= access_capture ? capture_data :
                        access_cal     ? cal_q : {16'h0, weight_q};
        end

        QUEUE:
          if (settle == 2'd0 && !peek_restart) begin
            access     <= IDLE;
            bus_ack    <= 1'b1;
            bus_status <= queue_refused ? ST_REFUSED : ST_OK;
            if (peek_valid && !queue_refused) begin
              bus_rdata   <= peek_data;
              bus_counted <= 1'b1;
              peek_next   <= 1'b1;
              settle      <= 2'(PEEK_SETTLE);
            end else
              bus_rdata <= '0;
          end

        default: access <= IDLE;
      endcase
    end

  // A word fetched ahead of the host is not logged here. The host port
  // sends its error as a log-only request once the host has received it.
  assign log_error = !bus_ahead &&
                     ((take && status != ST_OK) ||
                      (access == QUEUE && settle == 2'd0 && !peek_restart && queue_refused));

  // =========================================================================
  // Register writes
  // =========================================================================
  logic reg_write, dl_was_in_reset;

  assign reg_write = take && bus_write && in_regs && status == ST_OK;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      period          <= RESET_PERIOD[23:0];
      tx_length       <= RESET_TX_LENGTH[11:0];
      blanking        <= RESET_BLANKING[11:0];
      cells           <= RESET_CELLS[8:0];
      cell_length     <= RESET_CELL_LENGTH[6:0];
      window          <= RESET_WINDOW[8:0];
      code_length     <= RESET_CODE_LENGTH[6:0];
      lag_ratio       <= RESET_LAG_RATIO[1:0];
      code_lo         <= RESET_CODE[31:0];
      code_hi         <= RESET_CODE[63:32];
      gain            <= RESET_GAIN;
      sound_speed     <= RESET_SOUND_SPEED;
      irq_enable      <= '0;
      queue_threshold <= '0;
      start_index     <= '0;
      run             <= 1'b0;
      soft_reset      <= '0;
      capture_arm     <= 1'b0;
    end else begin
      soft_reset  <= '0;
      capture_arm <= 1'b0;
      if (reg_write)
        case (bus_addr[7:0])
          REG_CONTROL: begin
            run         <= bus_wdata[0];
            capture_arm <= bus_wdata[1];
            soft_reset  <= bus_wdata[7:4] & ~domain_in_reset;
          end
          REG_START_INDEX:     start_index     <= bus_wdata[29:0];
          REG_IRQ_ENABLE:      irq_enable      <= bus_wdata[IRQ_BITS-1:0];
          REG_QUEUE_THRESHOLD: queue_threshold <= bus_wdata[14:0];
          REG_PERIOD:          period          <= bus_wdata[23:0];
          REG_TX_LENGTH:       tx_length       <= bus_wdata[11:0];
          REG_BLANKING:        blanking        <= bus_wdata[11:0];
          REG_CELLS:           cells           <= bus_wdata[8:0];
          REG_CELL_LENGTH:     cell_length     <= bus_wdata[6:0];
          REG_WINDOW:          window          <= bus_wdata[8:0];
          REG_CODE_LENGTH:     code_length     <= bus_wdata[6:0];
          REG_LAG_RATIO:       lag_ratio       <= bus_wdata[1:0];
          REG_CODE_LO:         code_lo         <= bus_wdata;
          REG_CODE_HI:         code_hi         <= bus_wdata;
          REG_GAIN:            gain            <= bus_wdata[3:0];
          REG_SOUND_SPEED:     sound_speed     <= bus_wdata[15:0];
          default: ;
        endcase
    end

  // ---- RUN and START_INDEX towards clk_dl ----
  // They are sent again when clk_dl leaves a reset, which flushes the RUN
  // word. After a PLL lock loss the sequencer then starts as if RUN had
  // just been set.
  logic        run_last;
  logic [29:0] start_last;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      run_last        <= 1'b0;
      start_last      <= '0;
      run_send        <= 1'b0;
      dl_was_in_reset <= 1'b0;
    end else begin
      run_last        <= run;
      start_last      <= start_index;
      dl_was_in_reset <= dl_in_reset;
      run_send        <= run != run_last || start_index != start_last ||
                         (dl_was_in_reset && !dl_in_reset);
    end

  // =========================================================================
  // COMMIT and the snapshot copy
  // =========================================================================
  logic inactive_bank;
  logic eligible;
  logic check_start;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      snap_period      <= RESET_PERIOD[23:0];
      snap_tx_length   <= RESET_TX_LENGTH[11:0];
      snap_blanking    <= RESET_BLANKING[11:0];
      snap_cells       <= RESET_CELLS[8:0];
      snap_cell_length <= RESET_CELL_LENGTH[6:0];
      snap_window      <= RESET_WINDOW[8:0];
      snap_code_length <= RESET_CODE_LENGTH[6:0];
      snap_lag_ratio   <= RESET_LAG_RATIO[1:0];
      snap_code        <= RESET_CODE;
      snap_gain        <= RESET_GAIN;
      snap_sound_speed <= RESET_SOUND_SPEED;
      snap_count       <= '0;
      commit_count     <= '0;
      check_start      <= 1'b0;
    end else begin
      check_start <= commit_accept;
      if (commit_accept) begin
        snap_period      <= period;
        snap_tx_length   <= tx_length;
        snap_blanking    <= blanking;
        snap_cells       <= cells;
        snap_cell_length <= cell_length;
        snap_window      <= window;
        snap_code_length <= code_length;
        snap_lag_ratio   <= lag_ratio;
        snap_code        <= {code_hi, code_lo};
        snap_gain        <= gain;
        snap_sound_speed <= sound_speed;
        snap_count       <= commit_count + 1'b1;
        commit_count     <= commit_count + 1'b1;
      end
    end

  // ---- copy ----
  // Every weight word is copied, and the first 128 words also carry the
  // calibration table, so the copy takes 512 cycles plus host reads. Both
  // tables are written into the inactive bank, which changes only when an
  // answer that named it is applied.
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      copy_running    <= 1'b0;
      copy_index      <= '0;
      copy_read       <= 1'b0;
      copy_read_index <= '0;
      cal_wr_en       <= 1'b0;
      cal_wr_bank     <= 1'b1;
      cal_wr_element  <= '0;
      cal_wr_data     <= '0;
      wgt_wr_en       <= 1'b0;
      wgt_wr_bank     <= 1'b1;
      wgt_wr_addr     <= '0;
      wgt_wr_data     <= '0;
    end else begin
      copy_read       <= copy_step;
      copy_read_index <= copy_index;

      if (commit_accept) begin
        copy_running <= 1'b1;
        copy_index   <= '0;
      end else if (copy_step) begin
        copy_index <= copy_index + 1'b1;
        if (copy_index == 9'd511) copy_running <= 1'b0;
      end

      cal_wr_en      <= copy_read && copy_read_index < 9'd128;
      cal_wr_bank    <= inactive_bank;
      cal_wr_element <= copy_read_index[6:0];
      cal_wr_data    <= cal_q;
      wgt_wr_en      <= copy_read;
      wgt_wr_bank    <= inactive_bank;
      wgt_wr_addr    <= copy_read_index;
      wgt_wr_data    <= weight_q;

      // A clk_dp reset discards the snapshot, so its copy stops.
      if (dp_in_reset) begin
        copy_running <= 1'b0;
        copy_read    <= 1'b0;
      end
    end

  assign copying = copy_running || copy_read;

  // ---- limits of the snapshot ----
  // CELLS * CELL_LENGTH is formed by shift and add over seven cycles while
  // the copy runs, which is far longer. PERIOD, TX_LENGTH, BLANKING and
  // LAG_RATIO are held at their field widths, which already keep them
  // below their upper limits.
  logic        limits_ok;
  logic [2:0]  check_bit;
  logic        checking;
  logic [14:0] product;
  logic [15:0] frame_length;
  logic        ranges_ok;

  assign ranges_ok =
    snap_code_length != '0 && snap_code_length <= 7'(CODE_LENGTH_MAX) &&
    snap_window != '0 && snap_window <= 9'(WINDOW_MAX) &&
    snap_cell_length >= 7'(CELL_LENGTH_MIN) && snap_cell_length <= 7'(CELL_LENGTH_MAX) &&
    snap_cells != '0 && snap_cells <= 9'(CELLS_MAX) &&
    snap_tx_length != '0 &&
    snap_blanking >= 12'(BLANKING_MIN);

  assign frame_length = 16'(snap_tx_length) + 16'(snap_blanking) + 16'(product) +
                        16'(PERIOD_MARGIN);

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      checking       <= 1'b0;
      check_bit      <= '0;
      product        <= '0;
      limits_ok      <= 1'b1;
      snap_rx_length <= RESET_RX_LENGTH;
    end else if (check_start) begin
      checking  <= 1'b1;
      check_bit <= '0;
      product   <= '0;
      limits_ok <= 1'b0;
    end else if (checking) begin
      if (snap_cell_length[check_bit])
        product <= product + (15'(snap_cells) << check_bit);
      check_bit <= check_bit + 1'b1;
      if (check_bit == 3'd6) checking <= 1'b0;
    end else if (check_bit == 3'd7) begin
      check_bit      <= '0;
      snap_rx_length <= product;
      limits_ok      <= ranges_ok && 24'(frame_length) <= snap_period;
    end

  // =========================================================================
  // Cut-off answer and apply
  // =========================================================================
  cfg_t snapshot_cfg, applied, answer;
  logic answered_swap;
  logic answer_pending;
  logic cutoff, take_snapshot, closes;
  logic [APPLY_TIMEOUT_BITS-1:0] apply_timer;
  logic config_error_event;

  always_comb begin
    snapshot_cfg.rx_length   = snap_rx_length;
    snapshot_cfg.sound_speed = snap_sound_speed;
    snapshot_cfg.gain        = snap_gain;
    snapshot_cfg.code        = snap_code;
    snapshot_cfg.lag_ratio   = snap_lag_ratio;
    snapshot_cfg.code_length = snap_code_length;
    snapshot_cfg.window      = snap_window;
    snapshot_cfg.cell_length = snap_cell_length;
    snapshot_cfg.cells_m1    = 8'(snap_cells - 9'd1);
    snapshot_cfg.blanking    = snap_blanking;
    snapshot_cfg.tx_length   = snap_tx_length;
    snapshot_cfg.period      = snap_period;
    snapshot_cfg.count       = snap_count;
    snapshot_cfg.tag         = '0;
    snapshot_cfg.bank        = inactive_bank;
  end

  assign cfg_data = answer;

  // The copy ends when its last word is written out.
  logic copy_done;

  assign copy_done = copy_read && copy_read_index == 9'd511 && !dp_in_reset;

  // A request that arrives while clk_dp is in reset is held and taken in
  // the first cycle after it, because its descriptor can reach clk_dp only
  // then. A clk_dl reset drops it together with the sequencer that waits.
  assign cutoff = (cfg_req || (cutoff_held && !dl_in_reset)) && !dp_in_reset;

  assign take_snapshot = !cutoff_busy && eligible && limits_ok;

  // apply_done comes about 24 baseband samples (40 us) after the cut-off,
  // and the next cut-off of the schedule at least 85 samples (142 us) after
  // it. The timeout of 4,096 cycles (102 us) lies between, so it only ends
  // a wait whose descriptor was lost in a clk_dl reset. Only the apply_done
  // that carries the latest tag closes the cut-off.
  assign closes = cutoff_busy && ((apply_done && apply_tag == answer.tag) || &apply_timer);

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      eligible           <= 1'b0;
      cutoff_busy        <= 1'b0;
      cutoff_held        <= 1'b0;
      answered_swap      <= 1'b0;
      answer_pending     <= 1'b0;
      answer             <= RESET_CFG;
      applied            <= RESET_CFG;
      cfg_send           <= 1'b0;
      apply_timer        <= '0;
      inactive_bank      <= 1'b1;
      config_error       <= 1'b0;
      config_error_event <= 1'b0;
    end else begin
      cfg_send           <= 1'b0;
      config_error_event <= 1'b0;
      cutoff_held        <= (cfg_req || cutoff_held) && dp_in_reset && !dl_in_reset;

      if (commit_accept) eligible <= 1'b0;
      if (copy_done)     eligible <= 1'b1;

      if (start_late) begin
        config_error       <= 1'b1;
        config_error_event <= 1'b1;
      end

      if (cutoff_busy) apply_timer <= apply_timer + 1'b1;

      // ---- cut-off ----
      // A cut-off that finds the previous one open repeats its answer, so
      // both pings name the same tables whichever of them reaches clk_dp.
      // Every answer gets the next tag.
      if (cutoff) begin
        if (!cutoff_busy) answer <= take_snapshot ? snapshot_cfg : applied;
        answer.tag     <= answer.tag + 2'd1;
        answer_pending <= 1'b1;
        cutoff_busy    <= 1'b1;
        apply_timer    <= '0;
        if (!cutoff_busy) begin
          answered_swap <= take_snapshot;
          if (take_snapshot)
            config_error <= 1'b0;
          else if (eligible) begin
            eligible           <= 1'b0;
            config_error       <= 1'b1;
            config_error_event <= 1'b1;
          end
        end
      end

      if (answer_pending && !cfg_busy && !cutoff) begin
        answer_pending <= 1'b0;
        cfg_send       <= 1'b1;
      end

      // ---- apply ----
      // Every apply_done applies the open answer. COMMIT is refused while a
      // cut-off is open, so the snapshot is still the one that was answered,
      // and the bank is absolute, so a second apply changes nothing.
      if (cutoff_busy && apply_done && answered_swap) begin
        applied       <= answer;
        eligible      <= 1'b0;
        inactive_bank <= !answer.bank;
      end

      if (closes && !cutoff) begin
        cutoff_busy   <= 1'b0;
        answered_swap <= 1'b0;
      end

      // A clk_dp reset discards the snapshot and ends COMMIT_BUSY. The
      // applied configuration and its bank stay active, and clk_dp learns
      // the bank again from the next descriptor.
      if (dp_in_reset) begin
        eligible      <= 1'b0;
        cutoff_busy   <= 1'b0;
        answered_swap <= 1'b0;
      end
    end

  // =========================================================================
  // Interrupts and error log
  // =========================================================================
  // Bit 0 follows the queue level and is not stored. Bit 3 is set on each
  // change of a card's drop toggle, because the dropped flag of a card that
  // drops at the first sample of a ping need not fall in between.
  logic [IRQ_BITS-1:0] irq_set, irq_clear;
  logic [7:0]          drop_toggle_last;

  always_comb begin
    irq_set                   = '0;
    irq_set[IRQ_PING_DONE]    = ping_complete;
    irq_set[IRQ_PING_DROPPED] = ping_dropped;
    irq_set[IRQ_CARD_DROPOUT] = |(card_drop_toggle ^ drop_toggle_last);
    irq_set[IRQ_CONFIG_ERROR] = config_error_event;
    irq_set[IRQ_ACCESS_ERROR] = log_error;
  end

  assign irq_clear = (reg_write && bus_addr[7:0] == REG_IRQ_STATUS) ?
                     bus_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      irq_status         <= '0;
      irq_n              <= 1'b1;
      drop_toggle_last   <= '0;
      error_count        <= '0;
      last_error_addr    <= '0;
      last_error         <= '0;
    end else begin
      drop_toggle_last   <= card_drop_toggle;
      irq_status         <= (irq_status & ~irq_clear) | irq_set;
      irq_n              <= !(|(irq_view & irq_enable));
      if (log_error) begin
        if (error_count != '1) error_count <= error_count + 1'b1;
        last_error_addr <= bus_addr;
        last_error      <= {bus_write, take ? status : ST_REFUSED};
      end
    end

endmodule
