// Peak detector and target queue

module tse_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_ping,
  input  logic [17:0] smp_index,
  input  logic [30:0] smp_code,
  input  logic [15:0] smp_along,
  input  logic [15:0] smp_athwart,
  input  logic [31:0] smp_ring,
  input  logic [4:0]  smp_shift,
  input  logic [30:0] smp_threshold,
  input  logic [3:0]  smp_echo_min,
  input  logic [3:0]  smp_echo_max,
  input  logic [15:0] smp_spread,
  output logic        ring_enable,
  output logic        ring_write,
  output logic [8:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        fft_ring_read,
  input  logic [8:0]  fft_ring_addr,
  output logic        head_valid,
  input  logic        head_pop,
  output logic        head_stale,
  output logic [31:0] head_count,
  output logic [17:0] head_index,
  output logic [30:0] head_code,
  output logic [15:0] head_along,
  output logic [15:0] head_athwart,
  output logic [3:0]  head_length,
  output logic [4:0]  head_shift,
  output logic [6:0]  head_first,
  output logic [6:0]  head_last,
  output logic        tgt_drop_event,
  output logic        stale_event
);

  localparam int HISTORY = 16;
  localparam int PENDING = 8;
  localparam int QUEUE = 16;
  localparam logic [8:0] STALE_AGE = 9'd479;

  typedef enum logic [3:0] {
    IDLE,
    TEST,
    SCAN,
    LEVEL,
    BACK,
    FORWARD,
    DECIDE,
    PUSH,
    CLEAR
  } state_t;

  state_t state;

  // Ring writes wait for a cycle without a window read
  logic        write_pending;
  logic        write_go;
  logic [31:0] written_count;

  assign write_go = write_pending && !fft_ring_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      written_count <= '0;
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
      ring_addr <= '0;
      ring_wdata <= '0;
    end else begin
      if (smp_valid) begin
        write_pending <= 1'b1;
        ring_wdata <= smp_ring;
      end else if (write_go) begin
        write_pending <= 1'b0;
      end
      if (write_go) begin
        written_count <= written_count + 32'd1;
      end
      ring_enable <= fft_ring_read || write_pending;
      ring_write <= write_go;
      if (fft_ring_read) begin
        ring_addr <= fft_ring_addr;
      end else begin
        ring_addr <= written_count[8:0];
      end
    end
  end

  // Newest sample
  logic        sample_pending;
  logic        sample_ping;
  logic [4:0]  sample_shift;
  logic [30:0] sample_threshold;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_ping <= smp_ping;
      sample_shift <= smp_shift;
      sample_threshold <= smp_threshold;
    end
  end

  // History, slot 0 newest; a new ping leaves the old one in slots 1 and up until it is closed
  logic               history_valid [HISTORY];
  logic [30:0]        history_code [HISTORY];
  logic signed [15:0] history_along [HISTORY];
  logic signed [15:0] history_athwart [HISTORY];
  logic [17:0]        history_index [PENDING];
  logic               candidate [PENDING];
  logic [3:0]         limit_min [PENDING-1];
  logic [3:0]         limit_max [PENDING-1];
  logic [15:0]        limit_spread [PENDING-1];
  logic [5:0]         ping_age;
  logic [4:0]         ping_shift;

  // Candidate test on slot 1
  logic [30:0] test_before;
  logic [30:0] test_after;
  logic        test_pass;

  assign test_before = history_valid[2] ? history_code[2] : '0;
  assign test_after = sample_ping ? '0 : history_code[0];
  assign test_pass = history_valid[1] && (history_code[1] >= sample_threshold) && (history_code[1] > test_before) && (history_code[1] >= test_after);

  // Echo walk over the history
  logic [2:0]  scan_slot;
  logic [2:0]  scan_last;
  logic [3:0]  peak_slot;
  logic [2:0]  walk_step;
  logic [3:0]  walk_slot;
  logic        walk_inside;
  logic        walk_take;
  logic [2:0]  walk_back;
  logic [2:0]  walk_forward;
  logic [30:0] walk_level;
  logic signed [15:0] along_low;
  logic signed [15:0] along_high;
  logic signed [15:0] athwart_low;
  logic signed [15:0] athwart_high;

  // At a ping end only the old ping's own samples count
  assign scan_last = sample_ping ? 3'd1 : 3'd7;
  assign peak_slot = {1'b0, scan_slot};

  // One read port serves the peak itself and both walks
  always_comb begin
    walk_inside = 1'b1;
    walk_slot = peak_slot;
    if (state == BACK) begin
      walk_slot = peak_slot + {1'b0, walk_step};
    end else if (state == FORWARD) begin
      walk_inside = ({1'b0, walk_step} + (sample_ping ? 4'd1 : 4'd0)) <= peak_slot;
      walk_slot = walk_inside ? peak_slot - {1'b0, walk_step} : 4'd0;
    end
  end

  assign walk_take = walk_inside && history_valid[walk_slot] && (history_code[walk_slot] >= walk_level);

  // Level 6 dB below the peak
  logic [30:0] peak_code;
  logic [4:0]  peak_exponent;
  logic [30:0] peak_level;

  assign peak_code = history_code[walk_slot];
  assign peak_exponent = peak_code[30:26];

  always_comb begin
    if (peak_exponent >= 5'd2) begin
      peak_level = {peak_exponent - 5'd2, peak_code[25:0]};
    end else if (peak_exponent == 5'd1) begin
      peak_level = {5'd0, 1'b0, peak_code[25:1]};
    end else begin
      peak_level = {5'd0, 2'b0, peak_code[25:2]};
    end
  end

  // Acceptance, by the limits that came with the sample after the peak
  logic [2:0]  limit_slot;
  logic [3:0]  echo_length;
  logic [16:0] along_spread;
  logic [16:0] athwart_spread;
  logic        accept;
  logic        accepted;

  // Slot 0 is never decided; the clamp only keeps the index in range
  assign limit_slot = (scan_slot == 3'd0) ? 3'd0 : scan_slot - 3'd1;
  assign echo_length = 4'd1 + {1'b0, walk_back} + {1'b0, walk_forward};
  assign along_spread = {along_high[15], along_high} - {along_low[15], along_low};
  assign athwart_spread = {athwart_high[15], athwart_high} - {athwart_low[15], athwart_low};
  assign accept = (echo_length >= limit_min[limit_slot]) && (echo_length <= limit_max[limit_slot]) && (along_spread <= {1'b0, limit_spread[limit_slot]}) && (athwart_spread <= {1'b0, limit_spread[limit_slot]});

  // Window start inside the ping; ping_age belongs to slot 1
  logic [5:0] peak_age;
  logic [5:0] peak_first;

  assign peak_age = ping_age + 6'd1 - {3'd0, scan_slot};
  assign peak_first = (peak_age < 6'd32) ? 6'd32 - peak_age : 6'd0;

  // Sequencer
  logic push;
  logic finish;

  assign push = (state == PUSH) && accepted;
  assign finish = (state == SCAN || state == PUSH) && (scan_slot == scan_last) && !(state == SCAN && candidate[scan_slot]) && !sample_ping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sample_pending <= 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        history_valid[i] <= 1'b0;
      end
      for (int i = 0; i < PENDING; i++) begin
        candidate[i] <= 1'b0;
      end
      ping_age <= '0;
      scan_slot <= '0;
      walk_step <= '0;
      walk_back <= '0;
      walk_forward <= '0;
      accepted <= 1'b0;
    end else begin
      // Shift the new sample in at once
      if (smp_valid) begin
        sample_pending <= 1'b1;
        history_valid[0] <= 1'b1;
        for (int i = 1; i < HISTORY; i++) begin
          history_valid[i] <= history_valid[i-1];
        end
        candidate[0] <= 1'b0;
        for (int i = 1; i < PENDING; i++) begin
          candidate[i] <= candidate[i-1];
        end
      end

      case (state)
        IDLE: begin
          if (sample_pending && !write_pending) begin
            state <= TEST;
          end
        end

        TEST: begin
          candidate[1] <= test_pass;
          scan_slot <= 3'd7;
          state <= SCAN;
        end

        SCAN: begin
          if (candidate[scan_slot]) begin
            candidate[scan_slot] <= 1'b0;
            state <= LEVEL;
          end else if (scan_slot != scan_last) begin
            scan_slot <= scan_slot - 3'd1;
          end else if (sample_ping) begin
            state <= CLEAR;
          end else begin
            state <= IDLE;
          end
        end

        LEVEL: begin
          walk_step <= 3'd1;
          walk_back <= '0;
          walk_forward <= '0;
          state <= BACK;
        end

        BACK: begin
          if (walk_take) begin
            walk_back <= walk_back + 3'd1;
          end
          if (walk_take && walk_step != 3'd7) begin
            walk_step <= walk_step + 3'd1;
          end else begin
            walk_step <= 3'd1;
            state <= FORWARD;
          end
        end

        FORWARD: begin
          if (walk_take) begin
            walk_forward <= walk_forward + 3'd1;
          end
          if (!walk_take || walk_step == 3'd7) begin
            state <= DECIDE;
          end else begin
            walk_step <= walk_step + 3'd1;
          end
        end

        DECIDE: begin
          accepted <= accept;
          state <= PUSH;
        end

        PUSH: begin
          if (scan_slot != scan_last) begin
            scan_slot <= scan_slot - 3'd1;
            state <= SCAN;
          end else if (sample_ping) begin
            state <= CLEAR;
          end else begin
            state <= IDLE;
          end
        end

        // Close the old ping
        CLEAR: begin
          for (int i = 1; i < HISTORY; i++) begin
            history_valid[i] <= 1'b0;
          end
          for (int i = 1; i < PENDING; i++) begin
            candidate[i] <= 1'b0;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Sample done: slot 0 becomes slot 1 for the next one
      if (finish || state == CLEAR) begin
        sample_pending <= 1'b0;
        if (sample_ping) begin
          ping_age <= '0;
        end else if (ping_age != 6'd63) begin
          ping_age <= ping_age + 6'd1;
        end
      end
    end
  end

  // History data move with the valid flags
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      history_code[0] <= smp_code;
      history_along[0] <= smp_along;
      history_athwart[0] <= smp_athwart;
      history_index[0] <= smp_index;
      for (int i = 1; i < HISTORY; i++) begin
        history_code[i] <= history_code[i-1];
        history_along[i] <= history_along[i-1];
        history_athwart[i] <= history_athwart[i-1];
      end
      limit_min[0] <= smp_echo_min;
      limit_max[0] <= smp_echo_max;
      limit_spread[0] <= smp_spread;
      for (int i = 1; i < PENDING; i++) begin
        history_index[i] <= history_index[i-1];
      end
      for (int i = 1; i < PENDING - 1; i++) begin
        limit_min[i] <= limit_min[i-1];
        limit_max[i] <= limit_max[i-1];
        limit_spread[i] <= limit_spread[i-1];
      end
    end

    if (finish || state == CLEAR) begin
      ping_shift <= sample_shift;
    end

    if (state == LEVEL) begin
      walk_level <= peak_level;
      along_low <= history_along[walk_slot];
      along_high <= history_along[walk_slot];
      athwart_low <= history_athwart[walk_slot];
      athwart_high <= history_athwart[walk_slot];
    end

    if ((state == BACK || state == FORWARD) && walk_take) begin
      if (history_along[walk_slot] < along_low) begin
        along_low <= history_along[walk_slot];
      end
      if (history_along[walk_slot] > along_high) begin
        along_high <= history_along[walk_slot];
      end
      if (history_athwart[walk_slot] < athwart_low) begin
        athwart_low <= history_athwart[walk_slot];
      end
      if (history_athwart[walk_slot] > athwart_high) begin
        athwart_high <= history_athwart[walk_slot];
      end
    end
  end

  // Target queue; an entry keeps its age in ring writes instead of its sample count
  logic [8:0]  queue_age [QUEUE];
  logic [4:0]  queue_last [QUEUE];
  logic        queue_ended [QUEUE];
  logic [17:0] queue_index [QUEUE];
  logic [30:0] queue_code [QUEUE];
  logic [15:0] queue_along [QUEUE];
  logic [15:0] queue_athwart [QUEUE];
  logic [3:0]  queue_length [QUEUE];
  logic [4:0]  queue_shift [QUEUE];
  logic [5:0]  queue_first [QUEUE];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  queue_used;
  logic        queue_full;
  logic        do_push;
  logic        do_pop;
  logic        ping_seen;

  assign queue_full = (queue_used == 5'd16);
  assign do_push = push && !queue_full;
  assign do_pop = head_pop && (queue_used != 5'd0);
  assign ping_seen = smp_valid && smp_ping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_used <= '0;
      tgt_drop_event <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (do_push && !do_pop) begin
        queue_used <= queue_used + 5'd1;
      end else if (do_pop && !do_push) begin
        queue_used <= queue_used - 5'd1;
      end
      tgt_drop_event <= push && queue_full;
      stale_event <= do_pop && head_stale;
    end
  end

  // A ping end freezes the window end of every queued target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_age[i] <= '0;
        queue_last[i] <= '0;
        queue_ended[i] <= 1'b0;
        queue_index[i] <= '0;
        queue_code[i] <= '0;
        queue_along[i] <= '0;
        queue_athwart[i] <= '0;
        queue_length[i] <= '0;
        queue_shift[i] <= '0;
        queue_first[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (do_push && write_pointer == 4'(i)) begin
          queue_age[i] <= {6'd0, scan_slot};
          queue_last[i] <= sample_ping ? {2'd0, scan_slot - 3'd1} : {2'd0, scan_slot};
          queue_ended[i] <= sample_ping;
          queue_index[i] <= history_index[scan_slot];
          queue_code[i] <= history_code[walk_slot];
          queue_along[i] <= history_along[walk_slot];
          queue_athwart[i] <= history_athwart[walk_slot];
          queue_length[i] <= echo_length;
          queue_shift[i] <= sample_ping ? ping_shift : sample_shift;
          queue_first[i] <= peak_first;
        end else begin
          if (write_go && queue_age[i] != STALE_AGE) begin
            queue_age[i] <= queue_age[i] + 9'd1;
          end
          if (ping_seen && !queue_ended[i]) begin
            queue_last[i] <= (queue_age[i] > 9'd31) ? 5'd31 : queue_age[i][4:0];
            queue_ended[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Head of the queue: ready once the ring holds sample p+31 or the ping has ended
  logic [8:0] head_age;
  logic       head_ended;

  assign head_age = queue_age[read_pointer];
  assign head_ended = queue_ended[read_pointer];
  assign head_valid = (queue_used != 5'd0) && (head_ended || head_age >= 9'd31);
  assign head_stale = (head_age == STALE_AGE);
  assign head_count = written_count - 32'd1 - {23'd0, head_age};
  assign head_index = queue_index[read_pointer];
  assign head_code = queue_code[read_pointer];
  assign head_along = queue_along[read_pointer];
  assign head_athwart = queue_athwart[read_pointer];
  assign head_length = queue_length[read_pointer];
  assign head_shift = queue_shift[read_pointer];
  assign head_first = {1'b0, queue_first[read_pointer]};
  assign head_last = head_ended ? 7'd32 + {2'd0, queue_last[read_pointer]} : 7'd63;

endmodule
