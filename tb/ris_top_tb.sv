`timescale 1ns/1ps

module ris_top_tb;
  import ris_pkg::*;

  // TIMING OF THE INTERFACE
  // The bench keeps its own copy of the specified numbers, so a wrong package constant shows as a failure.
  localparam int BEAT_SPACING = STRIPE_COLS / FILTER_WIDTH;
  localparam int PLANE_WRITE_LEAD = BEAT_SPACING + 4;       // partition beat edge to integer and vertical write
  localparam int ACCESS_LEAD = 2;                           // grant edge to SRAM access edge
  localparam int RESPONSE_LEAD = 4;                         // grant edge to response edge
  localparam int LATENCY = 5;
  localparam int HELD_REQUESTS = 4;
  localparam int STRIPE_BEATS = 135;
  localparam int SILENT_BEATS = 7;                          // beats that write no row

  // CONSTANTS
  localparam int WORD_COUNT = NUM_PLANES * NUM_STRIPES * WINDOW_ROWS;
  localparam int VECTOR_BEATS = NUM_STRIPES * STRIPE_BEATS;
  localparam int LAST_BEAT = STRIPE_BEATS - 1;
  localparam int MAX_BEATS = 512;                           // a stripe with a late tlast runs past beat 256
  localparam int HISTORY = 1024;
  localparam int TRACK = 32;
  localparam int SCHEDULE = 64;
  localparam int PENDING = 2048;
  localparam int MOST_ERRORS_SHOWN = 40;
  localparam int WAIT_BOUND = NUM_PORTS - 1;
  localparam int LATE_TLAST_BEAT = 399;
  localparam int CORE_WAITS_BOUND = 6;                      // wait states of a core register transfer
  localparam int APB_JUDGED_FROM = 5;                       // the power-up reset has acted by this apb_clk edge
  localparam int ADVANCE_CYCLES = 4 * 4 * STRIPE_BEATS * BEAT_SPACING;
  localparam logic [31:0] ID_VALUE = {24'h524953, 4'd1, 4'(FILTER_WIDTH)};

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STRIPE = 12'h004;
  localparam logic [11:0] REG_LOADED = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;

  localparam int MODE_OFF = 0;
  localparam int MODE_LIST = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_ROW_BLOCKS = 3;
  localparam int MODE_STRIPE_BLOCKS = 4;
  localparam int MODE_BANK = 5;
  localparam int MODE_FIXED = 6;

  // CLOCKS
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PHASE_NS = 3.1;                       // apb_clk starts late, so its edges drift against core_clk
  real core_period_ns;
  logic core_clk;
  logic apb_clk;
  bit core_clock_held;                                      // core_clk stops low at the end of its cycle

  // The run reg_power_up holds core_clk from time 0, so the hold is set here before the first edge.
  initial begin
    string run;
    core_period_ns = 0.9469;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clock_held = $value$plusargs("test=%s", run) && run == "reg_power_up";
    core_clk = 1'b0;
    forever begin
      wait (!core_clock_held);
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // DUT
  logic core_rst_n;
  logic apb_rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [AXIS_BITS-1:0] s_axis_tdata;
  logic s_axis_tlast;
  logic [NUM_PORTS-1:0] req_valid;
  logic [NUM_PORTS-1:0] req_ready;
  logic [2*NUM_PORTS-1:0] req_plane;
  logic [ADDR_BITS*NUM_PORTS-1:0] req_addr;
  logic [NUM_PORTS-1:0] rsp_valid;
  logic [WORD_BITS*NUM_PORTS-1:0] rsp_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [ALL_SCAN_CHAINS-1:0] scan_in;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  ris_top dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_plane     (req_plane),
    .req_addr      (req_addr),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  int core_edge;                                            // rising edges of core_clk so far
  int apb_edge;                                             // rising edges of apb_clk so far
  string test_name;
  int error_count;
  int watchdog_edges;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= MOST_ERRORS_SHOWN)
      $display("ERROR core edge %0d, apb edge %0d: %s", core_edge, apb_edge, text);
    if (error_count == MOST_ERRORS_SHOWN)
      $display("further errors are counted but not shown");
  endtask

  // WINDOW CONTENT
  // Each word keeps its latest write and the one before, so a read is judged at its own access edge.
  logic [WORD_BITS-1:0] word_new [WORD_COUNT];
  logic [WORD_BITS-1:0] word_old [WORD_COUNT];
  int word_new_edge [WORD_COUNT];
  int word_old_edge [WORD_COUNT];
  bit word_new_known [WORD_COUNT];
  bit word_old_known [WORD_COUNT];

  logic [BEAT_BITS-1:0] vector_beats [VECTOR_BEATS];
  logic [WORD_BITS-1:0] vector_words [WORD_COUNT];
  bit use_vectors;

  function automatic int word_index(input int plane, input int stripe, input int row);
    return (plane * NUM_STRIPES + stripe) * WINDOW_ROWS + row;
  endfunction

  task automatic record_write(input int plane, input int stripe, input int row,
                              input logic [WORD_BITS-1:0] value, input int write_edge);
    int i;
    i = word_index(plane, stripe, row);
    if (word_new_known[i] && word_new_edge[i] > core_edge)
      report_error($sformatf("bench: second write of plane %0d stripe %0d row %0d before the first", plane, stripe, row));
    word_old[i] = word_new[i];
    word_old_edge[i] = word_new_edge[i];
    word_old_known[i] = word_new_known[i];
    word_new[i] = value;
    word_new_edge[i] = write_edge;
    word_new_known[i] = 1'b1;
  endtask

  // PLANE WRITE SCHEDULE
  int schedule_edge [NUM_BANKS][SCHEDULE];
  logic [NUM_PLANES-1:0] schedule_planes [NUM_BANKS][SCHEDULE];

  task automatic schedule_write(input int bank, input logic [NUM_PLANES-1:0] planes, input int write_edge);
    int slot;
    slot = write_edge % SCHEDULE;
    if (schedule_edge[bank][slot] != write_edge) begin
      schedule_edge[bank][slot] = write_edge;
      schedule_planes[bank][slot] = '0;
    end
    schedule_planes[bank][slot] |= planes;
  endtask

  function automatic bit plane_written(input int bank, input int plane, input int at_edge);
    int slot;
    slot = at_edge % SCHEDULE;
    return schedule_edge[bank][slot] == at_edge && schedule_planes[bank][slot][plane];
  endfunction

  // REFERENCE FILTER
  function automatic int tap(input int i);
    case (i)
      0, 7: return -1;
      1, 6: return 4;
      2, 5: return -11;
      default: return 40;
    endcase
  endfunction

  function automatic logic [7:0] clip(input int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return 8'(value);
  endfunction

  logic [BEAT_BITS-1:0] stripe_beats [MAX_BEATS];         // beats of the stripe in progress, by row counter

  // Row y of a stripe uses beats y to y+7, which carry input rows y-3 to y+4.
  task automatic reference_row(input int row, output logic [WORD_BITS-1:0] words [NUM_PLANES]);
    int sample [FILTER_TAPS][BEAT_SAMPLES];
    int inter [FILTER_TAPS][STRIPE_COLS];
    int vertical;
    int diagonal;
    for (int i = 0; i < FILTER_TAPS; i++)
      for (int k = 0; k < BEAT_SAMPLES; k++)
        sample[i][k] = int'(stripe_beats[row + i][8*k +: 8]);
    for (int i = 0; i < FILTER_TAPS; i++)
      for (int x = 0; x < STRIPE_COLS; x++) begin
        inter[i][x] = 0;
        for (int t = 0; t < FILTER_TAPS; t++)
          inter[i][x] += tap(t) * sample[i][x + t];
      end
    for (int x = 0; x < STRIPE_COLS; x++) begin
      vertical = 0;
      diagonal = 0;
      for (int t = 0; t < FILTER_TAPS; t++) begin
        vertical += tap(t) * sample[t][x + 3];
        diagonal += tap(t) * inter[t][x];
      end
      words[PLANE_INT][8*x +: 8] = 8'(sample[3][x + 3]);
      words[PLANE_H][8*x +: 8] = clip((inter[3][x] + 32) >>> 6);
      words[PLANE_V][8*x +: 8] = clip((vertical + 32) >>> 6);
      words[PLANE_D][8*x +: 8] = clip(((diagonal >>> 6) + 32) >>> 6);
    end
  endtask

  // INGEST MODEL
  int stripe_pointer;                                       // stripe of the next beat
  int beat_index;                                           // row counter
  int last_beat_edge;
  int first_beat_edge;                                      // first beat after a core reset
  int first_accept_edge [NUM_PORTS];
  int loaded_count;
  int loaded_pending [16];                                  // edges of coming count increments
  int loaded_pending_head;
  int loaded_pending_tail;
  bit error_flag;
  int beats_taken;
  int stripes_completed;
  int reference_mismatches;

  task automatic take_beat(input int at_edge, input logic [BEAT_BITS-1:0] data, input bit last);
    int stripe;
    int bank;
    int row;
    logic [WORD_BITS-1:0] words [NUM_PLANES];
    stripe = stripe_pointer;
    bank = stripe % NUM_BANKS;
    if (beat_index < MAX_BEATS)
      stripe_beats[beat_index] = data;
    if (beat_index >= SILENT_BEATS && beat_index <= LAST_BEAT) begin
      row = beat_index - SILENT_BEATS;
      reference_row(row, words);
      if (use_vectors)
        for (int plane = 0; plane < NUM_PLANES; plane++)
          if (words[plane] != vector_words[word_index(plane, stripe, row)]) begin
            reference_mismatches++;
            report_error($sformatf("bench filter differs from the model vectors, plane %0d stripe %0d row %0d", plane, stripe, row));
            words[plane] = vector_words[word_index(plane, stripe, row)];
          end
      record_write(int'(PLANE_INT), stripe, row, words[PLANE_INT], at_edge + 1 + PLANE_WRITE_LEAD);
      record_write(int'(PLANE_V), stripe, row, words[PLANE_V], at_edge + 1 + PLANE_WRITE_LEAD);
      record_write(int'(PLANE_H), stripe, row, words[PLANE_H], at_edge + 2 + PLANE_WRITE_LEAD);
      record_write(int'(PLANE_D), stripe, row, words[PLANE_D], at_edge + 2 + PLANE_WRITE_LEAD);
      schedule_write(bank, 4'b0101, at_edge + 1 + PLANE_WRITE_LEAD);
      schedule_write(bank, 4'b1010, at_edge + 2 + PLANE_WRITE_LEAD);
      if (row == WINDOW_ROWS - 1) begin
        loaded_pending[loaded_pending_tail % 16] = at_edge + 2 + PLANE_WRITE_LEAD;
        loaded_pending_tail++;
      end
    end
    if (last != (beat_index == LAST_BEAT))
      error_flag = 1'b1;
    if (last) begin
      stripe_pointer = (stripe_pointer + 1) % NUM_STRIPES;
      beat_index = 0;
    end else begin
      beat_index++;
    end
    last_beat_edge = at_edge;
    if (first_beat_edge < 0)
      first_beat_edge = at_edge;
    beats_taken++;
  endtask

  // REGISTER HISTORY
  // Values as the core side would read them at each edge, for APB reads whose exact edge is unknown.
  logic [31:0] stripe_history [HISTORY];
  logic [31:0] loaded_history [HISTORY];
  logic [31:0] error_history [HISTORY];

  function automatic bit register_seen(input logic [11:0] offset, input logic [31:0] value,
                                       input int first_edge, input int last_edge);
    for (int e = first_edge - 1; e <= last_edge + 1; e++) begin
      if (e < 0 || e > core_edge || core_edge - e >= HISTORY)
        continue;
      case (offset)
        REG_STRIPE: if (stripe_history[e % HISTORY] == value) return 1'b1;
        REG_LOADED: if (loaded_history[e % HISTORY] == value) return 1'b1;
        REG_ERROR: if (error_history[e % HISTORY] == value) return 1'b1;
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  // REQUEST TRACKING
  int track_edge [NUM_PORTS][TRACK];
  logic [1:0] track_plane [NUM_PORTS][TRACK];
  logic [ADDR_BITS-1:0] track_addr [NUM_PORTS][TRACK];
  int track_head [NUM_PORTS];
  int track_tail [NUM_PORTS];
  int accepted_total [NUM_PORTS];
  int granted_total [NUM_PORTS];
  int accepted_history [NUM_PORTS][16];
  bit ready_history [NUM_PORTS][16];
  int bank_order [NUM_BANKS][NUM_PORTS];
  int head_wait [NUM_PORTS];
  int model_from_edge;                                      // arbitration is judged from this edge on
  logic [WORD_BITS-1:0] last_word [NUM_PORTS];
  bit word_returned [NUM_PORTS];                            // rsp_data must hold from here on

  // STATISTICS
  int responses_checked;
  int responses_unchecked;
  int grants_judged;
  int free_grants;                                          // requests with no contention, latency 5
  int longest_wait;
  int latency_min;
  int latency_max;
  int requests_dropped;
  int port_grants [NUM_PORTS];
  int reads_of_word [WORD_COUNT];
  int last_row_before [NUM_PLANES];                         // row 127 reads that met the old word
  int last_row_after [NUM_PLANES];                          // and those just after its write
  int measure_start;
  int measure_end;
  int measured_words;

  function automatic int track_count(input int port);
    return track_tail[port] - track_head[port];
  endfunction

  task automatic check_response(input int port, input int slot, input logic [WORD_BITS-1:0] data, input int access_edge);
    int plane;
    int stripe;
    int row;
    int i;
    bit pass;
    plane = int'(track_plane[port][slot]);
    stripe = int'(track_addr[port][slot][10:7]);
    row = int'(track_addr[port][slot][6:0]);
    i = word_index(plane, stripe, row);
    reads_of_word[i]++;
    if (word_new_known[i] && word_new_edge[i] == access_edge) begin
      report_error($sformatf("port %0d read of plane %0d stripe %0d row %0d met its write at edge %0d", port, plane, stripe, row, access_edge));
      return;
    end
    if (!word_new_known[i]) begin
      responses_unchecked++;
      return;
    end
    if (word_new_edge[i] > access_edge) begin
      if (!word_old_known[i]) begin
        responses_unchecked++;
        return;
      end
      pass = data == word_old[i];
    end else begin
      pass = data == word_new[i];
    end
    responses_checked++;
    if (row == WINDOW_ROWS - 1) begin
      if (word_new_edge[i] > access_edge)
        last_row_before[plane]++;
      else if (access_edge - word_new_edge[i] <= 6)
        last_row_after[plane]++;
    end
    if (!pass)
      report_error($sformatf("port %0d plane %0d stripe %0d row %0d accessed at edge %0d returned %h, expected %h (write edge %0d, before it %h)",
                             port, plane, stripe, row, access_edge, data,
                             word_new_edge[i] < access_edge ? word_new[i] : word_old[i], word_new_edge[i], word_old[i]));
  endtask

  // Grants are seen four edges later, as responses, so the arbitration of edge t is judged at edge t + 5.
  task automatic judge_edge(input int grant_edge, input logic [NUM_PORTS-1:0] granted,
                            input logic [WORD_BITS*NUM_PORTS-1:0] data);
    bit has_head [NUM_PORTS];
    bit eligible [NUM_PORTS];
    int head_bank [NUM_PORTS];
    int winner;
    int winners;
    int expected;
    int slot;
    int latency;
    bit judged;
    judged = grant_edge >= model_from_edge;

    // HEADS
    for (int p = 0; p < NUM_PORTS; p++) begin
      has_head[p] = 1'b0;
      eligible[p] = 1'b0;
      head_bank[p] = -1;
      if (track_count(p) > 0) begin
        slot = track_head[p] % TRACK;
        if (track_edge[p][slot] <= grant_edge - 1) begin
          has_head[p] = 1'b1;
          head_bank[p] = int'(track_addr[p][slot][9:7]);
          eligible[p] = !plane_written(head_bank[p], int'(track_plane[p][slot]), grant_edge + ACCESS_LEAD);
        end
      end
    end

    // GRANTS WITHOUT A HEAD
    for (int p = 0; p < NUM_PORTS; p++)
      if (granted[p]) begin
        if (track_count(p) == 0)
          report_error($sformatf("port %0d returned a word with no request outstanding", p));
        else if (!has_head[p])
          report_error($sformatf("port %0d returned a word %0d edges after its request, fewer than %0d",
                                 p, grant_edge + RESPONSE_LEAD - track_edge[p][track_head[p] % TRACK], LATENCY));
        else if (!eligible[p])
          report_error($sformatf("port %0d read of bank %0d granted at edge %0d into a write of its plane", p, head_bank[p], grant_edge));
      end

    // BANK ORDER
    for (int b = 0; b < NUM_BANKS; b++) begin
      winner = -1;
      winners = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (granted[p] && has_head[p] && head_bank[p] == b) begin
          winner = p;
          winners++;
        end
      if (winners > 1)
        report_error($sformatf("bank %0d granted %0d reads at edge %0d", b, winners, grant_edge));
      expected = -1;
      for (int i = 0; i < NUM_PORTS; i++) begin
        int p;
        p = bank_order[b][i];
        if (has_head[p] && head_bank[p] == b && eligible[p]) begin
          expected = p;
          break;
        end
      end
      if (judged && (expected >= 0 || winner >= 0)) begin
        grants_judged++;
        if (expected != winner)
          report_error($sformatf("bank %0d at edge %0d granted port %0d, the bank order %0d %0d %0d %0d %0d %0d gives port %0d",
                                 b, grant_edge, winner, bank_order[b][0], bank_order[b][1], bank_order[b][2],
                                 bank_order[b][3], bank_order[b][4], bank_order[b][5], expected));
      end

      // five-grant bound while eligible
      if (judged && winner >= 0)
        for (int p = 0; p < NUM_PORTS; p++)
          if (p != winner && has_head[p] && head_bank[p] == b && eligible[p]) begin
            head_wait[p]++;
            if (head_wait[p] > longest_wait)
              longest_wait = head_wait[p];
            assert (head_wait[p] <= WAIT_BOUND)
            else report_error($sformatf("assertion: port %0d head waited %0d grants of bank %0d while eligible", p, head_wait[p], b));
          end
      if (winner >= 0) begin
        int position;
        position = 0;
        for (int i = 0; i < NUM_PORTS; i++)
          if (bank_order[b][i] == winner)
            position = i;
        for (int i = position; i < NUM_PORTS - 1; i++)
          bank_order[b][i] = bank_order[b][i + 1];
        bank_order[b][NUM_PORTS - 1] = winner;
        head_wait[winner] = 0;
      end
    end

    // LATENCY WITHOUT CONTENTION
    for (int p = 0; p < NUM_PORTS; p++)
      if (judged && has_head[p] && eligible[p] && track_edge[p][track_head[p] % TRACK] == grant_edge - 1) begin
        bit alone;
        alone = 1'b1;
        for (int q = 0; q < NUM_PORTS; q++)
          if (q != p && has_head[q] && head_bank[q] == head_bank[p])
            alone = 1'b0;
        if (alone) begin
          free_grants++;
          if (!granted[p])
            report_error($sformatf("port %0d request of edge %0d met no contention but was not answered after %0d edges",
                                   p, grant_edge - 1, LATENCY));
        end
      end

    // RESPONSES
    for (int p = 0; p < NUM_PORTS; p++)
      if (granted[p] && track_count(p) > 0) begin
        slot = track_head[p] % TRACK;
        latency = grant_edge + RESPONSE_LEAD - track_edge[p][slot];
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        check_response(p, slot, data[WORD_BITS*p +: WORD_BITS], grant_edge + ACCESS_LEAD);
        track_head[p]++;
        granted_total[p]++;
        port_grants[p]++;
      end

    // REQUEST READY
    for (int p = 0; p < NUM_PORTS; p++)
      if (judged && grant_edge >= 0) begin
        bit room;
        room = accepted_history[p][grant_edge % 16] - granted_total[p] < HELD_REQUESTS;
        if (ready_history[p][grant_edge % 16] != room)
          report_error($sformatf("port %0d req_ready after edge %0d is %0d with %0d requests not granted",
                                 p, grant_edge, ready_history[p][grant_edge % 16], accepted_history[p][grant_edge % 16] - granted_total[p]));
      end
  endtask

  // CORE RESET TRACKING
  bit core_in_reset;
  bit core_fall_pending;
  int core_fall_edge;                                       // pin fell after this edge
  int core_rise_edge;                                       // pin rose after this edge
  int core_rise_planned;
  bit core_rise_done;
  int core_entry_edge;                                      // edge at which the top logic entered reset
  int core_low_from;                                        // first edge whose sampled outputs must show reset
  int core_release_edge;                                    // first edge whose sampled ready was high again
  bit core_checks_on;
  int core_resets_seen;
  int writes_dropped;
  int writes_kept_at_edge [2];                              // written one edge before the partition reset
  int writes_dropped_at_edge [2];                           // due at the partition reset edge itself

  // A plane write at or after the partition's reset edge, one edge after the top logic, is dropped.
  task automatic flush_core_state();
    int partition_edge;
    int plane;
    int pair;
    partition_edge = core_entry_edge + 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      requests_dropped += track_count(p);
      track_head[p] = track_tail[p];
      accepted_total[p] = 0;
      granted_total[p] = 0;
      head_wait[p] = 0;
      first_accept_edge[p] = -1;
      word_returned[p] = 1'b0;
    end
    first_beat_edge = -1;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int i = 0; i < NUM_PORTS; i++)
        bank_order[b][i] = i;
    for (int i = 0; i < WORD_COUNT; i++) begin
      if (!word_new_known[i] || word_new_edge[i] < partition_edge - 1)
        continue;
      plane = i / (NUM_STRIPES * WINDOW_ROWS);
      pair = plane == int'(PLANE_INT) || plane == int'(PLANE_V) ? 0 : 1;
      if (word_new_edge[i] == partition_edge - 1) begin
        writes_kept_at_edge[pair]++;
        continue;
      end
      if (word_new_edge[i] == partition_edge)
        writes_dropped_at_edge[pair]++;
      writes_dropped++;
      word_new[i] = word_old[i];
      word_new_edge[i] = word_old_edge[i];
      word_new_known[i] = word_old_known[i];
      word_old_known[i] = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++)
      for (int s = 0; s < SCHEDULE; s++)
        if (schedule_edge[b][s] > core_entry_edge)
          schedule_edge[b][s] = -1;
    stripe_pointer = 0;
    beat_index = 0;
    loaded_count = 0;
    loaded_pending_head = loaded_pending_tail;
    error_flag = 1'b0;
    last_beat_edge = -100;
    model_from_edge = 1 << 30;
  endtask

  task automatic follow_core_reset(input logic [NUM_PORTS-1:0] ready_now, input bit tready_now,
                                   input logic [NUM_PORTS-1:0] rsp_now);
    int n;
    n = core_edge;

    // entry at the third edge after the fall
    if (core_fall_pending && n == core_fall_edge + 4) begin
      core_entry_edge = core_fall_edge + 3;
      flush_core_state();
      core_in_reset = 1'b1;
      core_fall_pending = 1'b0;
      core_low_from = n;
      core_resets_seen++;
    end
    if (!core_in_reset || n < core_low_from)
      return;

    // release at the third edge after the rise, first transfer at the edge after it
    if (core_rise_done && n == core_rise_edge + 4) begin
      if (!tready_now || ready_now != '1)
        report_error($sformatf("ready not high %0d edges after core_rst_n rose: req_ready %b s_axis_tready %0d",
                               n - 1 - core_rise_edge, ready_now, tready_now));
      if (rsp_now != '0)
        report_error($sformatf("rsp_valid %b after a core reset", rsp_now));
      core_in_reset = 1'b0;
      core_release_edge = n;
      model_from_edge = n;
      core_checks_on = 1'b1;
      return;
    end
    if (ready_now != '0 || tready_now || rsp_now != '0)
      report_error($sformatf("during core reset: req_ready %b s_axis_tready %0d rsp_valid %b", ready_now, tready_now, rsp_now));
  endtask

  // CORE MONITOR
  event core_tick;
  bit beat_taken;
  logic [NUM_PORTS-1:0] requests_taken;

  always @(posedge core_clk) begin
    logic [NUM_PORTS-1:0] ready_now;
    logic [NUM_PORTS-1:0] rsp_now;
    logic [WORD_BITS*NUM_PORTS-1:0] data_now;
    bit tready_now;
    bit beat_now;
    int n;

    core_edge++;
    n = core_edge;
    ready_now = req_ready;
    rsp_now = rsp_valid;
    data_now = rsp_data;
    tready_now = s_axis_tready;
    beat_taken = 1'b0;
    requests_taken = '0;

    // HISTORY
    while (loaded_pending_tail > loaded_pending_head && loaded_pending[loaded_pending_head % 16] < n) begin
      loaded_pending_head++;
      loaded_count++;
      stripes_completed++;
    end
    beat_now = s_axis_tvalid && tready_now && !core_in_reset;
    stripe_history[n % HISTORY] = {23'd0, beat_index == 0 && !beat_now, 4'd0, 4'(stripe_pointer)};
    loaded_history[n % HISTORY] = {16'd0, 16'(loaded_count)};
    error_history[n % HISTORY] = {31'd0, error_flag};

    follow_core_reset(ready_now, tready_now, rsp_now);

    if (!core_in_reset && core_checks_on) begin
      // INGEST
      if (tready_now != (n - 1 >= last_beat_edge + BEAT_SPACING - 1))
        report_error($sformatf("s_axis_tready is %0d after edge %0d, last beat at edge %0d", tready_now, n - 1, last_beat_edge));
      if (s_axis_tvalid && tready_now) begin
        beat_taken = 1'b1;
        take_beat(n, s_axis_tdata[BEAT_BITS-1:0], s_axis_tlast);
      end

      // REQUESTS
      for (int p = 0; p < NUM_PORTS; p++) begin
        ready_history[p][(n - 1) % 16] = ready_now[p];
        if (req_valid[p] && ready_now[p]) begin
          int slot;
          if (track_count(p) >= TRACK) begin
            report_error($sformatf("port %0d holds more than %0d requests", p, TRACK));
          end else begin
            slot = track_tail[p] % TRACK;
            track_edge[p][slot] = n;
            track_plane[p][slot] = req_plane[2*p +: 2];
            track_addr[p][slot] = req_addr[ADDR_BITS*p +: ADDR_BITS];
            track_tail[p]++;
          end
          accepted_total[p]++;
          requests_taken[p] = 1'b1;
          if (first_accept_edge[p] < 0)
            first_accept_edge[p] = n;
        end
        accepted_history[p][n % 16] = accepted_total[p];
      end

      // RESPONSES
      judge_edge(n - 1 - RESPONSE_LEAD, rsp_now, data_now);
      if (n - 1 >= measure_start && n - 1 < measure_end)
        measured_words += $countones(rsp_now);
    end

    // HELD DATA
    if (core_checks_on)
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!rsp_now[p] && word_returned[p] && data_now[WORD_BITS*p +: WORD_BITS] !== last_word[p]) begin
          report_error($sformatf("port %0d rsp_data changed after edge %0d while rsp_valid was low", p, n - 1));
          last_word[p] = data_now[WORD_BITS*p +: WORD_BITS];
        end
        if (rsp_now[p] && !core_in_reset) begin
          last_word[p] = data_now[WORD_BITS*p +: WORD_BITS];
          word_returned[p] = 1'b1;
        end
      end

    // WATCHDOG
    for (int p = 0; p < NUM_PORTS; p++)
      if (track_count(p) > 0 && n - track_edge[p][track_head[p] % TRACK] > 2000) begin
        report_error($sformatf("watchdog: port %0d request of edge %0d has no response", p, track_edge[p][track_head[p] % TRACK]));
        track_head[p]++;
      end
    if (n > watchdog_edges) begin
      report_error($sformatf("watchdog: run exceeded %0d core edges", watchdog_edges));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    -> core_tick;
  end

  // REQUEST DRIVERS
  int port_mode [NUM_PORTS];
  // Request lists are rings, because Verilator 5.046 loses entries of an unpacked array of queues.
  logic [12:0] pending [NUM_PORTS][PENDING];                // {plane, addr}
  int pending_head [NUM_PORTS];
  int pending_tail [NUM_PORTS];

  function automatic int pending_count(input int p);
    return pending_tail[p] - pending_head[p];
  endfunction

  task automatic push_request(input int p, input logic [12:0] request);
    if (pending_count(p) >= PENDING) begin
      report_error($sformatf("bench: request list of port %0d is full", p));
      return;
    end
    pending[p][pending_tail[p] % PENDING] = request;
    pending_tail[p]++;
  endtask

  logic [12:0] fixed_request [NUM_PORTS];
  int bank_target [NUM_PORTS];                              // -1 follows the loading bank
  int plane_target [NUM_PORTS];                             // -1 draws a plane
  bit [NUM_STRIPES-1:0] readable;
  int gap_percent;
  bit follow_advance;                                       // block pairs avoid the group being reloaded
  int blocks_started;

  // The blocks draw from their own generator, so the measured figure does not move with other stimulus.
  logic [31:0] block_state;

  function automatic int block_draw(input int range);
    block_state ^= block_state << 13;
    block_state ^= block_state >> 17;
    block_state ^= block_state << 5;
    return int'(block_state % 32'(range));
  endfunction

  function automatic bit pair_allowed(input int stripe);
    int group;
    if (!follow_advance)
      return 1'b1;
    group = stripe_pointer / 4;
    return stripe / 4 != group && (stripe + 1) / 4 != group;
  endfunction

  task automatic refill(input int p);
    int stripe;
    int first_row;
    int plane;
    int row;
    case (port_mode[p])
      MODE_ROW_BLOCKS, MODE_STRIPE_BLOCKS: begin
        do
          stripe = block_draw(NUM_STRIPES - 1);
        while (!pair_allowed(stripe));
        first_row = block_draw(WINDOW_ROWS - 15);
        plane = block_draw(NUM_PLANES);
        blocks_started++;
        if (port_mode[p] == MODE_ROW_BLOCKS) begin
          for (int r = 0; r < 16; r++) begin
            push_request(p, {2'(plane), 4'(stripe), 7'(first_row + r)});
            push_request(p, {2'(plane), 4'(stripe + 1), 7'(first_row + r)});
          end
        end else begin
          for (int s = 0; s < 2; s++)
            for (int r = 0; r < 16; r++)
              push_request(p, {2'(plane), 4'(stripe + s), 7'(first_row + r)});
        end
      end
      MODE_RANDOM: begin
        if (readable != '0 && int'($urandom_range(99, 0)) >= gap_percent) begin
          do
            stripe = int'($urandom_range(NUM_STRIPES - 1, 0));
          while (!readable[stripe]);
          push_request(p, {2'($urandom_range(3, 0)), 4'(stripe), 7'($urandom_range(127, 0))});
        end
      end
      MODE_BANK: begin
        int bank;
        bank = bank_target[p] >= 0 ? bank_target[p] : stripe_pointer % NUM_BANKS;
        stripe = bank + NUM_BANKS * int'($urandom_range(1, 0));
        row = beat_index - SILENT_BEATS + int'($urandom_range(6, 0)) - 3;
        if (row < 0 || row >= WINDOW_ROWS || $urandom_range(1, 0) == 0)
          row = int'($urandom_range(WINDOW_ROWS - 1, 0));
        plane = plane_target[p] >= 0 ? plane_target[p] : int'($urandom_range(NUM_PLANES - 1, 0));
        push_request(p, {2'(plane), 4'(stripe), 7'(row)});
      end
      MODE_FIXED:
        push_request(p, fixed_request[p]);
      default: ;
    endcase
  endtask

  // INGEST DRIVER
  int stripes_to_send;
  bit beat_taken_last;
  bit ingest_pause;
  bit ingest_abort;
  int next_beat_count;
  int next_tlast_beat;
  int hold_beat;                                            // tvalid stays low at this beat until cleared
  int ingest_gap_percent;
  bit beat_offered;
  bit reserved_random;
  bit sending;
  int send_index;
  int send_count;
  int send_tlast;
  logic [BEAT_BITS-1:0] send_beats [MAX_BEATS];

  function automatic logic [7:0] picture_sample(input int style, input int row, input int column, input int base);
    case (style)
      0: return 8'($urandom);
      1: return clip((base + 3 * column + 2 * row) % 200 + int'($urandom_range(60, 0)) - 30);
      2: case (base % 3)
        0: return (column + row) % 2 == 0 ? 8'd255 : 8'd0;
        1: return column % 2 == 0 ? 8'd255 : 8'd0;
        default: return (row / 2) % 2 == 0 ? 8'd255 : 8'd0;
      endcase
      default: return $urandom_range(1, 0) == 0 ? 8'd0 : 8'd255;
    endcase
  endfunction

  task automatic prepare_stripe();
    int style;
    int base;
    style = int'($urandom_range(3, 0));
    base = int'($urandom_range(160, 0));
    for (int j = 0; j < MAX_BEATS; j++)
      for (int k = 0; k < BEAT_SAMPLES; k++)
        send_beats[j][8*k +: 8] = picture_sample(style, j, k, base);
    if (use_vectors)
      for (int j = 0; j < STRIPE_BEATS; j++)
        send_beats[j] = vector_beats[stripe_pointer * STRIPE_BEATS + j];
    send_count = next_beat_count;
    send_tlast = next_tlast_beat;
    send_index = 0;
    sending = 1'b1;
    next_beat_count = STRIPE_BEATS;
    next_tlast_beat = LAST_BEAT;
  endtask

  always @(negedge core_clk) begin
    // requests
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (requests_taken[p] && pending_count(p) > 0)
        pending_head[p]++;
      if (pending_count(p) == 0)
        refill(p);
      req_valid[p] = pending_count(p) > 0;
      if (pending_count(p) > 0)
        {req_plane[2*p +: 2], req_addr[ADDR_BITS*p +: ADDR_BITS]} = pending[p][pending_head[p] % PENDING];
      else
        {req_plane[2*p +: 2], req_addr[ADDR_BITS*p +: ADDR_BITS]} = 13'($urandom);
    end
    requests_taken = '0;

    // beats
    if (ingest_abort) begin
      sending = 1'b0;
      ingest_abort = 1'b0;
    end else if (beat_taken && sending) begin
      send_index++;
      if (send_index >= send_count)
        sending = 1'b0;
    end
    beat_taken_last = beat_taken;
    beat_taken = 1'b0;
    if (!sending && stripes_to_send > 0 && !ingest_pause) begin
      prepare_stripe();
      stripes_to_send--;
    end
    // A gap is drawn only before a beat is offered, because an offered beat stays until it is taken.
    if (!s_axis_tvalid || beat_taken_last)
      beat_offered = int'($urandom_range(99, 0)) >= ingest_gap_percent;
    s_axis_tvalid = sending && !ingest_pause && send_index != hold_beat && beat_offered;
    if (s_axis_tvalid) begin
      s_axis_tdata[BEAT_BITS-1:0] = send_beats[send_index % MAX_BEATS];
      s_axis_tdata[AXIS_BITS-1:BEAT_BITS] = reserved_random ? 8'($urandom) : 8'd0;
      s_axis_tlast = send_index == send_tlast;
    end else begin
      for (int k = 0; k < AXIS_BITS / 32; k++)
        s_axis_tdata[32*k +: 32] = $urandom;
      s_axis_tlast = 1'($urandom);
    end
  end

  // APB RESET TRACKING
  bit apb_in_reset;
  int apb_fall_edge;                                        // pin fell after this apb_clk edge
  int apb_rise_edge;
  bit apb_rise_done;
  int apb_low_from;

  // APB MONITOR AND MASTER
  event apb_tick;
  int apb_state;                                            // 0 idle, 1 setup, 2 access
  bit apb_start;
  bit apb_abort;
  bit apb_busy;
  bit apb_finished;
  bit apb_write_next;
  logic [11:0] apb_addr_next;
  logic [31:0] apb_wdata_next;
  logic [31:0] apb_result;
  bit apb_error;
  int apb_waits;
  int apb_setup_apb_edge;
  int apb_pickup_core_edge;
  int apb_setup_core_edge;
  int apb_done_core_edge;
  int apb_transfers;
  int apb_aborts;
  int apb_core_waits_min;
  int apb_core_waits_max;
  logic apb_psel_next;
  logic apb_penable_next;

  // back-to-back transfers, each setup phase right after the previous completion
  localparam int CHAIN = 8;
  int chain_count;
  int chain_index;
  bit chain_write [CHAIN];
  logic [11:0] chain_addr [CHAIN];
  logic [31:0] chain_wdata [CHAIN];
  logic [31:0] chain_result [CHAIN];
  bit chain_error [CHAIN];
  int chain_waits [CHAIN];
  int chain_setup_core_edge [CHAIN];
  int chain_done_core_edge [CHAIN];

  // The bench model takes a register write at its completion, before the next setup phase.
  task automatic chain_step();
    chain_result[chain_index] = apb_result;
    chain_error[chain_index] = apb_error;
    chain_waits[chain_index] = apb_waits;
    chain_setup_core_edge[chain_index] = apb_setup_core_edge;
    chain_done_core_edge[chain_index] = apb_done_core_edge;
    if (chain_write[chain_index] && !apb_error) begin
      if ((chain_addr[chain_index] & 12'hFFC) == REG_STRIPE)
        stripe_pointer = int'(chain_wdata[chain_index][3:0]);
      if ((chain_addr[chain_index] & 12'hFFC) == REG_ERROR && chain_wdata[chain_index][0])
        error_flag = 1'b0;
    end
    chain_index++;
    if (chain_index == chain_count)
      return;
    apb_write_next = chain_write[chain_index];
    apb_addr_next = chain_addr[chain_index];
    apb_wdata_next = chain_wdata[chain_index];
    apb_psel_next = 1'b1;
    apb_penable_next = 1'b0;
    apb_state = 1;
    apb_busy = 1'b1;
    apb_finished = 1'b0;
    apb_waits = 0;
    apb_setup_apb_edge = apb_edge + 1;
  endtask

  always @(posedge apb_clk) begin
    bit completed;
    apb_edge++;
    completed = apb_psel && apb_penable && apb_pready;

    // COMPLETION ONLY IN AN ACCESS PHASE
    if (apb_pready && !(apb_psel && apb_penable) && apb_edge >= APB_JUDGED_FROM)
      report_error($sformatf("apb_pready high with psel %0d penable %0d, outside an access phase", apb_psel, apb_penable));

    // RESET WINDOW
    if (apb_in_reset && apb_edge >= apb_low_from) begin
      if (apb_rise_done && apb_edge > apb_rise_edge + 3)
        apb_in_reset = 1'b0;
      else if (apb_pready)
        report_error("apb_pready high while the APB logic is in reset");
    end

    // MASTER
    case (apb_state)
      1: begin
        apb_setup_core_edge = core_edge;
        apb_penable_next = 1'b1;
        apb_state = 2;
      end
      2: begin
        if (completed) begin
          apb_result = apb_prdata;
          apb_error = apb_pslverr;
          apb_done_core_edge = core_edge;
          apb_psel_next = 1'b0;
          apb_penable_next = 1'b0;
          apb_state = 0;
          apb_busy = 1'b0;
          apb_finished = 1'b1;
          apb_transfers++;
          if (chain_index < chain_count)
            chain_step();
        end else begin
          apb_waits++;
          if (apb_waits > 64 && !apb_in_reset) begin
            report_error($sformatf("APB transfer to offset %h never completed", apb_paddr));
            apb_abort = 1'b1;
          end
        end
      end
      default: ;
    endcase
    if (apb_abort) begin
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      if (apb_state != 0)
        apb_aborts++;
      apb_state = 0;
      apb_busy = 1'b0;
      apb_abort = 1'b0;
      apb_start = 1'b0;
    end
    if (apb_state == 0 && apb_start) begin
      apb_start = 1'b0;
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_state = 1;
      apb_waits = 0;
      apb_setup_apb_edge = apb_edge + 1;
      apb_pickup_core_edge = core_edge;
    end

    -> apb_tick;
  end

  always @(negedge apb_clk) begin
    apb_psel = apb_psel_next;
    apb_penable = apb_penable_next;
    if (apb_psel_next && !apb_penable_next) begin
      apb_pwrite = apb_write_next;
      apb_paddr = apb_addr_next;
      apb_pwdata = apb_write_next ? apb_wdata_next : $urandom;
    end
    if (!apb_psel_next) begin
      apb_pwrite = 1'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
    end
  end

  // SHARED TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic apb_begin(input bit write, input logic [11:0] offset, input logic [31:0] value);
    apb_write_next = write;
    apb_addr_next = offset;
    apb_wdata_next = value;
    apb_busy = 1'b1;
    apb_finished = 1'b0;
    apb_start = 1'b1;
  endtask

  task automatic apb_finish(output bit done);
    int guard;
    guard = 0;
    while (apb_busy && guard < 100) begin
      @(apb_tick);
      guard++;
    end
    done = apb_finished;
    if (!done)
      report_error($sformatf("APB transfer to %h did not finish", apb_addr_next));
  endtask

  // A core register read is judged against every value that the register held during the transfer.
  task automatic judge_transfer(input bit write, input logic [11:0] offset, input logic [31:0] result, input bit slverr,
                                input int waits, input int setup_edge, input int done_edge, input int waits_bound);
    logic [11:0] register;
    register = offset & 12'hFFC;
    case (register)
      REG_ID: begin
        if (waits != 0)
          report_error($sformatf("ID took %0d wait states", waits));
        if (write != slverr)
          report_error($sformatf("%s of ID gave pslverr %0d", write ? "write" : "read", slverr));
        if (!write && result != ID_VALUE)
          report_error($sformatf("ID read %h, expected %h", result, ID_VALUE));
      end
      REG_STRIPE, REG_LOADED, REG_ERROR: begin
        if (register == REG_LOADED && write) begin
          if (!slverr || waits != 0)
            report_error($sformatf("write of LOADED gave pslverr %0d after %0d wait states", slverr, waits));
        end else begin
          if (waits < apb_core_waits_min)
            apb_core_waits_min = waits;
          if (waits > apb_core_waits_max)
            apb_core_waits_max = waits;
          if (waits > waits_bound)
            report_error($sformatf("core register %h took %0d wait states", offset, waits));
          if (slverr && !(write && register == REG_STRIPE))
            report_error($sformatf("%s of %h gave pslverr", write ? "write" : "read", offset));
          if (!write && !register_seen(register, result, setup_edge, done_edge))
            report_error($sformatf("read of %h returned %h, a value not held between edges %0d and %0d",
                                   offset, result, setup_edge, done_edge));
        end
      end
      default: begin
        if (!slverr || waits != 0)
          report_error($sformatf("access to unmapped %h gave pslverr %0d after %0d wait states", offset, slverr, waits));
        if (!write && result != 32'd0)
          report_error($sformatf("read of unmapped %h returned %h", offset, result));
      end
    endcase
  endtask

  task automatic apb_conclude(input bit write, input logic [11:0] offset, output logic [31:0] result, output bit slverr);
    bit done;
    apb_finish(done);
    result = apb_result;
    slverr = apb_error;
    if (done)
      judge_transfer(write, offset, result, slverr, apb_waits, apb_setup_core_edge, apb_done_core_edge, CORE_WAITS_BOUND);
  endtask

  task automatic apb_check(input bit write, input logic [11:0] offset, input logic [31:0] value,
                           output logic [31:0] result, output bit slverr);
    apb_begin(write, offset, value);
    apb_conclude(write, offset, result, slverr);
  endtask

  task automatic chain_add(input bit write, input logic [11:0] offset, input logic [31:0] value);
    chain_write[chain_count] = write;
    chain_addr[chain_count] = offset;
    chain_wdata[chain_count] = value;
    chain_count++;
  endtask

  // A transfer that follows another core register transfer waits for the previous acknowledge to fall.
  task automatic apb_chain();
    int guard;
    chain_index = 0;
    apb_begin(chain_write[0], chain_addr[0], chain_wdata[0]);
    guard = 0;
    while (apb_busy && guard < 100 * CHAIN) begin
      @(apb_tick);
      guard++;
    end
    if (chain_index != chain_count)
      report_error($sformatf("back-to-back transfers stopped after %0d of %0d", chain_index, chain_count));
    for (int i = 0; i < chain_index; i++) begin
      $display("back-to-back %0d: %0s of %h, %0d wait states", i, chain_write[i] ? "write" : "read", chain_addr[i], chain_waits[i]);
      judge_transfer(chain_write[i], chain_addr[i], chain_result[i], chain_error[i], chain_waits[i],
                     chain_setup_core_edge[i], chain_done_core_edge[i], i == 0 ? CORE_WAITS_BOUND : 2 * CORE_WAITS_BOUND);
      if (chain_write[i] && chain_error[i])
        report_error($sformatf("back-to-back write of %h refused", chain_addr[i]));
    end
    chain_count = 0;
    chain_index = 0;
  endtask

  task automatic apb_read(input logic [11:0] offset, output logic [31:0] result);
    bit slverr;
    apb_check(1'b0, offset, 32'd0, result, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] result;
    apb_read(offset, result);
    if (result != expected)
      report_error($sformatf("read of %h returned %h, expected %h", offset, result, expected));
  endtask

  // The bench pointer follows an accepted start value, which the core took while the ingest was idle.
  task automatic set_start(input logic [31:0] value);
    logic [31:0] result;
    bit slverr;
    apb_check(1'b1, REG_STRIPE, value, result, slverr);
    if (slverr)
      report_error($sformatf("start value %h refused while the ingest was idle", value));
    else
      stripe_pointer = int'(value[3:0]);
  endtask

  task automatic load_stripes(input int count);
    stripes_to_send += count;
  endtask

  task automatic wait_ingest_idle();
    int guard;
    guard = 0;
    while ((sending || stripes_to_send > 0 || core_edge <= last_beat_edge + 2 + PLANE_WRITE_LEAD + 1) && guard < 20000) begin
      @(core_tick);
      guard++;
    end
    if (guard >= 20000)
      report_error("ingest did not finish");
  endtask

  task automatic wait_beat_index(input int index);
    int guard;
    guard = 0;
    while (beat_index != index && guard < 2000) begin
      @(core_tick);
      guard++;
    end
    if (guard >= 2000)
      report_error($sformatf("ingest never reached beat %0d", index));
  endtask

  task automatic set_modes(input int mode);
    for (int p = 0; p < NUM_PORTS; p++)
      port_mode[p] = mode;
  endtask

  task automatic queue_read(input int p, input int plane, input int stripe, input int row);
    push_request(p, {2'(plane), 4'(stripe), 7'(row)});
  endtask

  task automatic wait_reads_done();
    int guard;
    bit busy;
    guard = 0;
    do begin
      @(core_tick);
      guard++;
      busy = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (pending_count(p) > 0 || track_count(p) > 0)
          busy = 1'b1;
    end while (busy && guard < 20000);
    if (busy)
      report_error("requests not answered");
  endtask

  task automatic drain();
    set_modes(MODE_OFF);
    wait_reads_done();
    core_cycles(8);
  endtask

  // A reset pin changed at a core negedge that meets an apb_clk rising edge would race it, so such a negedge is skipped.
  task automatic avoid_apb_edge();
    real first_rise;
    real next_negedge;
    real phase;
    first_rise = APB_PHASE_NS + APB_HALF_NS;
    for (int i = 0; i < 4; i++) begin
      next_negedge = $realtime + core_period_ns / 2.0;
      phase = next_negedge - first_rise - 2.0 * APB_HALF_NS * $floor((next_negedge - first_rise) / (2.0 * APB_HALF_NS));
      if (phase > 0.1 && phase < 2.0 * APB_HALF_NS - 0.1)
        return;
      @(core_tick);
    end
  endtask

  // RESET PULSES
  // Beats stop at the fall, so s_axis_tready tells the bench the edge at which the top logic entered reset.
  task automatic core_reset_fall(input int length);
    @(core_tick);
    ingest_pause = 1'b1;
    avoid_apb_edge();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_edge = core_edge;
    core_rise_planned = core_edge + length;
    core_rise_done = 1'b0;
    core_entry_edge = -1;
    core_fall_pending = 1'b1;
  endtask

  task automatic core_reset_rise();
    do
      @(negedge core_clk);
    while (core_edge < core_rise_planned);
    core_rst_n = 1'b1;
    core_rise_edge = core_edge;
    core_rise_done = 1'b1;
  endtask

  task automatic apb_reset_fall_here();
    apb_rst_n = 1'b0;
    apb_fall_edge = apb_edge;
    apb_rise_done = 1'b0;
    apb_in_reset = 1'b1;
    apb_low_from = apb_edge + 4;
  endtask

  task automatic apb_reset_rise(input int length);
    do
      @(negedge apb_clk);
    while (apb_edge < apb_fall_edge + length);
    apb_rst_n = 1'b1;
    apb_rise_edge = apb_edge;
    apb_rise_done = 1'b1;
  endtask

  task automatic wait_core_release();
    int guard;
    guard = 0;
    while ((core_in_reset || core_fall_pending) && guard < 200) begin
      @(core_tick);
      guard++;
    end
    if (guard >= 200)
      report_error("core logic never left reset");
  endtask

  // A transfer aborted at the pin rise drops psel before the APB logic leaves reset, and the next one has its setup edge at the fourth apb_clk edge after the rise.
  // A core register access then may also wait for the acknowledge of a transfer that the reset cut.
  task automatic apb_access_after_reset(input logic [11:0] offset);
    bit done;
    if (apb_busy)
      apb_abort = 1'b1;
    while (apb_edge < apb_rise_edge + 2)
      @(apb_tick);
    apb_begin(1'b0, offset, 32'd0);
    apb_finish(done);
    if (!done || apb_setup_apb_edge != apb_rise_edge + 4)
      report_error($sformatf("first APB access after reset: done %0d, setup edge %0d, pin rose after edge %0d",
                             done, apb_setup_apb_edge, apb_rise_edge));
    else
      judge_transfer(1'b0, offset, apb_result, apb_error, apb_waits, apb_setup_core_edge, apb_done_core_edge, 2 * CORE_WAITS_BOUND);
  endtask

  // The APB logic enters reset at the third edge after the fall, so an ID read set up at the second completes and one set up at the third does not.
  task automatic apb_entry_trial(input int setup_lead);
    @(negedge apb_clk);
    apb_reset_fall_here();
    repeat (setup_lead - 2)
      @(apb_tick);
    apb_begin(1'b0, REG_ID, 32'd0);
    apb_reset_rise(4);
    if (apb_setup_apb_edge != apb_fall_edge + setup_lead)
      report_error($sformatf("bench: ID read set up at edge %0d, pin fell after edge %0d", apb_setup_apb_edge, apb_fall_edge));
    if (setup_lead < 3 && !(apb_finished && apb_result == ID_VALUE))
      report_error($sformatf("ID read set up %0d edges after the APB reset fell did not complete", setup_lead));
    if (setup_lead >= 3 && apb_finished)
      report_error($sformatf("ID read set up %0d edges after the APB reset fell completed", setup_lead));
    apb_access_after_reset(REG_ID);
  endtask

  // It leaves reset at the third edge after the rise, so an ID read set up at that edge completes at once.
  task automatic apb_release_trial();
    bit done;
    @(negedge apb_clk);
    apb_reset_fall_here();
    apb_reset_rise(4);
    while (apb_edge < apb_rise_edge + 1)
      @(apb_tick);
    apb_begin(1'b0, REG_ID, 32'd0);
    apb_finish(done);
    if (!done || apb_setup_apb_edge != apb_rise_edge + 3 || apb_result != ID_VALUE || apb_waits != 0)
      report_error($sformatf("ID read set up at edge %0d, pin rose after edge %0d: done %0d, read %h after %0d wait states",
                             apb_setup_apb_edge, apb_rise_edge, done, apb_result, apb_waits));
  endtask

  // The APB transfer starts first, and the core pin falls three core cycles before its setup edge.
  task automatic core_reset_during_transfer(input bit write, input logic [11:0] offset, input logic [31:0] value);
    real setup_time;
    @(apb_tick);
    apb_begin(write, offset, value);
    setup_time = $realtime + 4.0 * APB_HALF_NS;
    while ($realtime < setup_time - 4.5 * core_period_ns)
      @(core_tick);
    core_reset_fall(4);
  endtask

  task automatic check_first_accesses(input bit with_beat);
    if (with_beat && first_beat_edge != core_release_edge)
      report_error($sformatf("first beat after the core reset taken at edge %0d, ready from edge %0d", first_beat_edge, core_release_edge));
    for (int p = 0; p < NUM_PORTS; p++)
      if (first_accept_edge[p] != core_release_edge)
        report_error($sformatf("port %0d first request after the core reset taken at edge %0d, ready from edge %0d",
                               p, first_accept_edge[p], core_release_edge));
  endtask

  task automatic start_of_run();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_rise_planned = 8;
    core_reset_rise();
    apb_fall_edge = 0;
    apb_reset_rise(6);
    wait_core_release();
    while (apb_edge < apb_rise_edge + 3)
      @(apb_tick);
  endtask

  // TAKE PROBE
  bit take_counting;
  int take_count;

  // INITIAL STATE
  // Gate-level runs fill uninitialised bench variables at random, so everything is set here.
  task automatic init_bench();
    error_count = 0;
    core_edge = 0;
    apb_edge = 0;
    watchdog_edges = 60000;
    for (int i = 0; i < WORD_COUNT; i++) begin
      word_new[i] = '0;
      word_old[i] = '0;
      word_new_edge[i] = -1;
      word_old_edge[i] = -1;
      word_new_known[i] = 1'b0;
      word_old_known[i] = 1'b0;
      reads_of_word[i] = 0;
    end
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      last_row_before[plane] = 0;
      last_row_after[plane] = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SCHEDULE; s++) begin
        schedule_edge[b][s] = -1;
        schedule_planes[b][s] = '0;
      end
      for (int i = 0; i < NUM_PORTS; i++)
        bank_order[b][i] = i;
    end
    for (int j = 0; j < MAX_BEATS; j++) begin
      stripe_beats[j] = '0;
      send_beats[j] = '0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      stripe_history[i] = '1;
      loaded_history[i] = '1;
      error_history[i] = '1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      track_head[p] = 0;
      track_tail[p] = 0;
      accepted_total[p] = 0;
      granted_total[p] = 0;
      head_wait[p] = 0;
      port_grants[p] = 0;
      port_mode[p] = MODE_OFF;
      pending_head[p] = 0;
      pending_tail[p] = 0;
      for (int i = 0; i < PENDING; i++)
        pending[p][i] = '0;
      fixed_request[p] = '0;
      bank_target[p] = -1;
      plane_target[p] = -1;
      last_word[p] = '0;
      word_returned[p] = 1'b0;
      first_accept_edge[p] = -1;
      for (int i = 0; i < 16; i++) begin
        accepted_history[p][i] = 0;
        ready_history[p][i] = 1'b0;
      end
      for (int i = 0; i < TRACK; i++) begin
        track_edge[p][i] = 0;
        track_plane[p][i] = '0;
        track_addr[p][i] = '0;
      end
    end
    use_vectors = 1'b0;
    stripe_pointer = 0;
    beat_index = 0;
    last_beat_edge = -100;
    first_beat_edge = -1;
    loaded_count = 0;
    loaded_pending_head = 0;
    loaded_pending_tail = 0;
    for (int i = 0; i < 16; i++)
      loaded_pending[i] = 0;
    error_flag = 1'b0;
    beats_taken = 0;
    stripes_completed = 0;
    reference_mismatches = 0;
    model_from_edge = 1 << 30;
    responses_checked = 0;
    responses_unchecked = 0;
    grants_judged = 0;
    free_grants = 0;
    longest_wait = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    requests_dropped = 0;
    measure_start = 1 << 30;
    measure_end = 1 << 30;
    measured_words = 0;
    core_in_reset = 1'b1;
    core_fall_pending = 1'b0;
    core_fall_edge = -10;
    core_rise_edge = -10;
    core_rise_planned = 0;
    core_rise_done = 1'b0;
    core_entry_edge = -1;
    core_low_from = 5;
    core_release_edge = -1;
    core_checks_on = 1'b0;
    core_resets_seen = 0;
    writes_dropped = 0;
    for (int pair = 0; pair < 2; pair++) begin
      writes_kept_at_edge[pair] = 0;
      writes_dropped_at_edge[pair] = 0;
    end
    beat_taken = 1'b0;
    requests_taken = '0;
    readable = '0;
    gap_percent = 0;
    follow_advance = 1'b0;
    blocks_started = 0;
    block_state = 32'h2545_F491;
    stripes_to_send = 0;
    ingest_pause = 1'b0;
    ingest_abort = 1'b0;
    next_beat_count = STRIPE_BEATS;
    next_tlast_beat = LAST_BEAT;
    hold_beat = -1;
    ingest_gap_percent = 0;
    beat_offered = 1'b1;
    beat_taken_last = 1'b0;
    reserved_random = 1'b1;
    sending = 1'b0;
    send_index = 0;
    send_count = 0;
    send_tlast = 0;
    apb_in_reset = 1'b1;
    apb_fall_edge = 0;
    apb_rise_edge = 1 << 30;
    apb_rise_done = 1'b0;
    apb_low_from = 5;
    apb_state = 0;
    apb_start = 1'b0;
    apb_abort = 1'b0;
    apb_busy = 1'b0;
    apb_finished = 1'b0;
    apb_write_next = 1'b0;
    apb_addr_next = '0;
    apb_wdata_next = '0;
    apb_result = '0;
    apb_error = 1'b0;
    apb_waits = 0;
    apb_setup_apb_edge = 0;
    apb_pickup_core_edge = 0;
    apb_setup_core_edge = 0;
    apb_done_core_edge = 0;
    apb_transfers = 0;
    apb_aborts = 0;
    apb_core_waits_min = 1 << 30;
    apb_core_waits_max = 0;
    apb_psel_next = 1'b0;
    apb_penable_next = 1'b0;
    chain_count = 0;
    chain_index = 0;
    take_counting = 1'b0;
    take_count = 0;
    for (int i = 0; i < CHAIN; i++) begin
      chain_write[i] = 1'b0;
      chain_addr[i] = '0;
      chain_wdata[i] = '0;
      chain_result[i] = '0;
      chain_error[i] = 1'b0;
      chain_waits[i] = 0;
      chain_setup_core_edge[i] = 0;
      chain_done_core_edge[i] = 0;
    end

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    req_valid = '0;
    req_plane = '0;
    req_addr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload(input bit stripe_order);
    string suffix;
    real rate;
    suffix = stripe_order ? "_stripe_order" : "";
    watchdog_edges = 20000;
    load_stripes(NUM_STRIPES);
    wait_ingest_idle();

    // without loading
    set_modes(stripe_order ? MODE_STRIPE_BLOCKS : MODE_ROW_BLOCKS);
    core_cycles(100);
    measured_words = 0;
    measure_start = core_edge;
    measure_end = core_edge + ADVANCE_CYCLES;
    while (core_edge <= measure_end + 1)
      @(core_tick);
    rate = real'(measured_words) / real'(measure_end - measure_start);
    $display("FIGURE words_per_cycle%s_no_loading %0.3f", suffix, rate);

    // four window advances back to back
    follow_advance = 1'b1;
    load_stripes(NUM_STRIPES);
    while (beats_taken == NUM_STRIPES * STRIPE_BEATS)
      @(core_tick);
    measured_words = 0;
    measure_start = last_beat_edge + 1;
    measure_end = measure_start + ADVANCE_CYCLES;
    $display("FIGURE measure_start_ns %0.1f", $realtime);
    while (core_edge <= measure_end + 1)
      @(core_tick);
    $display("FIGURE measure_end_ns %0.1f", $realtime);
    rate = real'(measured_words) / real'(ADVANCE_CYCLES);
    $display("measured %0d words in %0d cycles, %0d blocks started", measured_words, ADVANCE_CYCLES, blocks_started);
    $display("FIGURE words_per_cycle%s %0.3f", suffix, rate);
    follow_advance = 1'b0;
    drain();
    if (stripes_completed != 2 * NUM_STRIPES)
      report_error($sformatf("%0d stripes completed, expected %0d", stripes_completed, 2 * NUM_STRIPES));
  endtask

  // RUN: MODEL VECTORS
  task automatic run_model();
    int fd;
    int checked_before;
    logic [31:0] result;
    watchdog_edges = 12000;
    fd = $fopen("tests/cases/window_beats.hex", "r");
    if (fd == 0) begin
      report_error("tests/cases/window_beats.hex cannot be read");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/window_planes.hex", "r");
    if (fd == 0) begin
      report_error("tests/cases/window_planes.hex cannot be read");
      return;
    end
    $fclose(fd);

    // The last line of each file overwrites a marker, so a short file is caught.
    vector_beats[VECTOR_BEATS - 1] = {23{8'hA5}};
    vector_words[WORD_COUNT - 1] = {16{8'hA5}};
    $readmemh("tests/cases/window_beats.hex", vector_beats);
    $readmemh("tests/cases/window_planes.hex", vector_words);
    if (vector_beats[VECTOR_BEATS - 1] == {23{8'hA5}} || vector_words[WORD_COUNT - 1] == {16{8'hA5}}) begin
      report_error("the model vectors are shorter than expected");
      return;
    end
    use_vectors = 1'b1;
    reserved_random = 1'b0;

    load_stripes(NUM_STRIPES);
    wait_ingest_idle();
    apb_expect(REG_LOADED, 32'(NUM_STRIPES));

    // every word once, banks interleaved
    checked_before = responses_checked;
    for (int i = 0; i < WORD_COUNT; i++)
      queue_read(i % NUM_PORTS, i / (NUM_STRIPES * WINDOW_ROWS), i % NUM_STRIPES, (i / NUM_STRIPES) % WINDOW_ROWS);
    set_modes(MODE_LIST);
    wait_reads_done();
    for (int i = 0; i < WORD_COUNT; i++)
      if (reads_of_word[i] != 1)
        report_error($sformatf("word %0d was read %0d times", i, reads_of_word[i]));
    if (responses_checked - checked_before != WORD_COUNT)
      report_error($sformatf("%0d of %0d words were checked against the model", responses_checked - checked_before, WORD_COUNT));
    if (reference_mismatches != 0)
      report_error($sformatf("%0d words of the bench filter differ from the model", reference_mismatches));
    apb_read(REG_STRIPE, result);
    drain();
  endtask

  // RUN: CORE RESET
  task automatic first_requests(input bit one_bank);
    for (int p = 0; p < NUM_PORTS; p++) begin
      pending_head[p] = pending_tail[p];
      port_mode[p] = MODE_LIST;
      if (one_bank)
        queue_read(p, p % NUM_PLANES, 3, 5 + 17 * p);
      else
        queue_read(p, p % NUM_PLANES, (p + 2) % NUM_BANKS, 100 + p);
    end
  endtask

  // Slot 1 of each bank is loaded, then reloaded and cut, so a write that should have been dropped shows as new data.
  task automatic cut_each_bank();
    int stripe;
    int checked_before;
    set_modes(MODE_OFF);
    readable = '0;
    gap_percent = 0;
    ingest_gap_percent = 0;
    set_start(NUM_BANKS);
    load_stripes(NUM_BANKS);
    wait_ingest_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      stripe = NUM_BANKS + b;
      set_start(stripe);
      load_stripes(1);
      wait_beat_index(SILENT_BEATS + 9 + 13 * b);
      core_cycles(b % 2);
      core_reset_fall(4);
      core_reset_rise();
      ingest_abort = 1'b1;
      ingest_pause = 1'b0;
      wait_core_release();
      checked_before = responses_checked;
      for (int i = 0; i < NUM_PLANES * WINDOW_ROWS; i++)
        queue_read(i % NUM_PORTS, i % NUM_PLANES, stripe, i / NUM_PLANES);
      set_modes(MODE_LIST);
      wait_reads_done();
      if (responses_checked - checked_before != NUM_PLANES * WINDOW_ROWS)
        report_error($sformatf("bank %0d: %0d of %0d words of the cut stripe checked", b,
                               responses_checked - checked_before, NUM_PLANES * WINDOW_ROWS));
    end
    $display("writes dropped by a core reset %0d; at the partition reset edge, integer and vertical %0d dropped, %0d kept one edge before, horizontal and diagonal %0d dropped, %0d kept",
             writes_dropped, writes_dropped_at_edge[0], writes_kept_at_edge[0], writes_dropped_at_edge[1], writes_kept_at_edge[1]);
    for (int pair = 0; pair < 2; pair++)
      if (writes_dropped_at_edge[pair] == 0 || writes_kept_at_edge[pair] == 0)
        report_error($sformatf("the cuts did not put a write of plane pair %0d on both sides of the partition reset edge", pair));
  endtask

  task automatic run_core_reset();
    bit done;
    watchdog_edges = 20000;
    readable = '0;
    gap_percent = 20;
    ingest_gap_percent = 10;

    // stripes 0 to 4, then a short stripe 5
    set_modes(MODE_RANDOM);
    load_stripes(5);
    for (int s = 0; s < 5; s++) begin
      wait_beat_index(1);
      wait_beat_index(0);
      readable[s] = 1'b1;
    end
    wait_ingest_idle();
    next_beat_count = SILENT_BEATS + 1;
    next_tlast_beat = SILENT_BEATS;
    load_stripes(1);
    wait_ingest_idle();
    apb_expect(REG_ERROR, 32'd1);
    apb_expect(REG_LOADED, 32'd5);
    set_start(1);

    // stripe 1 cut by a reset
    load_stripes(1);
    wait_beat_index(50);
    core_reset_during_transfer(1'b0, REG_LOADED, 32'd0);
    core_reset_rise();
    first_requests(1'b1);
    ingest_abort = 1'b1;
    load_stripes(1);
    ingest_pause = 1'b0;
    wait_core_release();
    apb_finish(done);
    if (done && (apb_result != 32'd0 || apb_error))
      report_error($sformatf("LOADED read across the core reset returned %h pslverr %0d, expected 0", apb_result, apb_error));
    if (done && apb_done_core_edge <= core_release_edge)
      report_error("LOADED read across the core reset completed before the core left reset");
    wait_reads_done();
    check_first_accesses(1'b1);
    apb_expect(REG_ERROR, 32'd0);
    apb_expect(REG_STRIPE, 32'd0);

    // reload of stripe 0, then readback
    set_modes(MODE_RANDOM);
    readable = 16'h003F;
    wait_ingest_idle();
    set_modes(MODE_LIST);
    for (int i = 0; i < 6 * NUM_PLANES * WINDOW_ROWS; i++)
      queue_read(i % NUM_PORTS, (i / 6) % NUM_PLANES, i % 6, (i / 24) % WINDOW_ROWS);
    wait_reads_done();
    apb_expect(REG_LOADED, 32'd1);

    // reset under a start value write
    set_modes(MODE_RANDOM);
    core_cycles(30);
    core_reset_during_transfer(1'b1, REG_STRIPE, 32'd12);
    core_reset_rise();
    first_requests(1'b0);
    wait_core_release();
    apb_finish(done);
    if (done && apb_error)
      report_error("start value written across the core reset was refused");
    if (done && apb_done_core_edge <= core_release_edge)
      report_error("start value write across the core reset completed before the core left reset");
    if (done && !apb_error)
      stripe_pointer = 12;
    wait_reads_done();
    check_first_accesses(1'b0);
    apb_expect(REG_STRIPE, 32'h10C);
    ingest_pause = 1'b0;
    load_stripes(1);
    set_modes(MODE_RANDOM);
    readable = 16'h103F;
    wait_ingest_idle();
    set_modes(MODE_LIST);
    for (int i = 0; i < NUM_PLANES * WINDOW_ROWS; i++)
      queue_read(i % NUM_PORTS, i % NUM_PLANES, 12, i / NUM_PLANES);
    wait_reads_done();
    apb_expect(REG_LOADED, 32'd1);
    drain();

    // every bank cut with writes pending
    cut_each_bank();
    if (core_resets_seen != 2 + NUM_BANKS)
      report_error($sformatf("%0d core resets followed, expected %0d", core_resets_seen, 2 + NUM_BANKS));
    drain();
  endtask

  // RUN: APB RESET
  int aborted_trials;

  task automatic apb_reset_trial(input int offset, input int kind);
    logic [31:0] result;
    bit completed;

    // transfer and reset
    @(apb_tick);
    case (kind)
      0: apb_begin(1'b0, REG_LOADED, 32'd0);
      1: apb_begin(1'b1, REG_ERROR, 32'd0);
      default: apb_begin(1'b1, REG_STRIPE, 32'(stripe_pointer));
    endcase
    @(apb_tick);
    while (apb_edge < apb_setup_apb_edge + offset)
      @(apb_tick);
    @(negedge apb_clk);
    apb_reset_fall_here();
    apb_reset_rise(4);
    completed = apb_finished;
    if (completed && kind == 0 && !register_seen(REG_LOADED, apb_result, apb_setup_core_edge, apb_done_core_edge))
      report_error($sformatf("LOADED read before the APB reset returned %h", apb_result));
    if (completed && kind == 1 && apb_error)
      report_error("ERROR write before the APB reset gave pslverr");
    if (completed && kind == 2 && !apb_error)
      report_error("start value write in mid-stripe was accepted");
    if (!completed)
      aborted_trials++;

    // first access after reset
    case (kind)
      0: apb_access_after_reset(REG_LOADED);
      1: apb_access_after_reset(REG_ID);
      default: apb_access_after_reset(REG_STRIPE);
    endcase
    if (kind == 1)
      apb_read(REG_LOADED, result);
    else
      apb_read(REG_STRIPE, result);
  endtask

  task automatic run_apb_reset();
    logic [31:0] result;
    int trials;
    watchdog_edges = 12000;
    aborted_trials = 0;
    load_stripes(4);
    wait_ingest_idle();
    readable = 16'h000F;
    set_modes(MODE_RANDOM);
    gap_percent = 10;
    ingest_gap_percent = 20;
    load_stripes(30);
    trials = 0;
    for (int offset = -1; offset <= 6; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        apb_reset_trial(offset, kind);
        trials++;
      end

    // A start value write must meet a stripe in progress far from its last beat, or it could land between stripes.
    for (int offset = 0; offset <= 4; offset += 2) begin
      while (beat_index < 4 || beat_index > 40)
        @(core_tick);
      apb_reset_trial(offset, 2);
      trials++;
    end
    // entry edge
    for (int lead = 2; lead <= 3; lead++) begin
      apb_entry_trial(lead);
      trials++;
    end
    apb_release_trial();
    trials++;
    stripes_to_send = 0;
    wait_ingest_idle();
    $display("APB resets: %0d trials, %0d transfers cut by the reset", trials, aborted_trials);
    if (aborted_trials == 0)
      report_error("no APB reset met a transfer in progress");
    if (stripes_completed < 8)
      report_error($sformatf("only %0d stripes completed during the APB resets", stripes_completed));
    apb_expect(REG_ERROR, 32'd0);
    apb_read(REG_LOADED, result);
    drain();
  endtask

  // RUN: BOTH RESETS
  task automatic run_both_resets();
    logic [31:0] result;
    watchdog_edges = 10000;
    load_stripes(4);
    wait_ingest_idle();
    readable = 16'h000F;
    ingest_gap_percent = 20;
    for (int trial = 0; trial < 3; trial++) begin
      set_modes(MODE_RANDOM);
      gap_percent = 30;
      load_stripes(2);
      core_cycles(int'($urandom_range(300, 20)));
      apb_begin(1'b0, trial == 1 ? REG_STRIPE : REG_LOADED, 32'd0);
      core_cycles(int'($urandom_range(40, 0)));

      // both pins fall at one core negedge
      core_reset_fall(4);
      apb_reset_fall_here();
      core_reset_rise();
      first_requests(trial == 2);
      ingest_abort = 1'b1;
      stripes_to_send = 1;
      ingest_pause = 1'b0;
      wait_core_release();
      apb_reset_rise(4);
      apb_access_after_reset(trial == 0 ? REG_ID : trial == 1 ? REG_STRIPE : REG_ERROR);
      wait_reads_done();
      check_first_accesses(1'b1);
      apb_read(REG_STRIPE, result);
      if (result[3:0] != 4'd0)
        report_error($sformatf("stripe pointer %0d after both resets, expected 0", result[3:0]));
      apb_expect(REG_LOADED, 32'd0);
      apb_expect(REG_ERROR, 32'd0);
      set_modes(MODE_RANDOM);
      wait_ingest_idle();
      apb_expect(REG_LOADED, 32'd1);
    end
    set_modes(MODE_LIST);
    for (int i = 0; i < 4 * NUM_PLANES * WINDOW_ROWS; i++)
      queue_read(i % NUM_PORTS, (i / 4) % NUM_PLANES, i % 4, (i / 16) % WINDOW_ROWS);
    wait_reads_done();
    drain();
  endtask

  // RUN: IDLE
  task automatic run_idle();
    logic [NUM_PORTS-1:0] ready_start;
    logic [WORD_BITS*NUM_PORTS-1:0] data_start;
    logic [31:0] prdata_start;
    logic [ALL_SCAN_CHAINS-1:0] scan_start;
    bit tready_start;
    bit pready_start;
    bit pslverr_start;
    int changes;
    watchdog_edges = 5000;

    // one word per port first, because rsp_data is undefined until a port's first response
    set_modes(MODE_LIST);
    for (int p = 0; p < NUM_PORTS; p++)
      queue_read(p, p % NUM_PLANES, p, p);
    wait_reads_done();
    set_modes(MODE_OFF);
    core_cycles(8);
    ready_start = req_ready;
    tready_start = s_axis_tready;
    data_start = rsp_data;
    prdata_start = apb_prdata;
    pready_start = apb_pready;
    pslverr_start = apb_pslverr;
    scan_start = scan_out;
    if (ready_start != '1 || !tready_start)
      report_error($sformatf("idle outputs req_ready %b s_axis_tready %0d", ready_start, tready_start));
    changes = 0;
    for (int i = 0; i < 3000; i++) begin
      @(core_tick);
      if (rsp_valid != '0 || req_ready !== ready_start || s_axis_tready !== tready_start || rsp_data !== data_start
          || apb_prdata !== prdata_start || apb_pready !== pready_start || apb_pslverr !== pslverr_start
          || scan_out !== scan_start) begin
        changes++;
        if (changes <= 3)
          report_error("an output changed while the design was idle");
      end
    end
    $display("idle for 3000 cycles, %0d cycles with an output change", changes);
  endtask

  // RUN: READS OF THE LOADING BANK
  task automatic run_loading_reads();
    watchdog_edges = 9000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      bank_target[p] = -1;
      plane_target[p] = p < NUM_PLANES ? p : -1;
    end

    // stripes 8 and 9, then 0 and 1 twice
    set_modes(MODE_BANK);
    set_start(8);
    load_stripes(2);
    wait_ingest_idle();
    for (int pass = 0; pass < 2; pass++) begin
      set_start(0);
      load_stripes(2);
      wait_ingest_idle();
    end
    set_modes(MODE_LIST);
    for (int i = 0; i < 4 * NUM_PLANES * WINDOW_ROWS; i++)
      queue_read(i % NUM_PORTS, i % NUM_PLANES, (i / NUM_PLANES) % 2 + 8 * ((i / 8) % 2), (i / 16) % WINDOW_ROWS);
    wait_reads_done();
    drain();
  endtask

  // RUN: FAIRNESS
  task automatic share_report(input string phase, input int grants_before [NUM_PORTS]);
    int total;
    int least;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      total += port_grants[p] - grants_before[p];
    least = total;
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("share %s, port %0d: %0d of %0d grants (%0.3f)", phase, p, port_grants[p] - grants_before[p], total,
               real'(port_grants[p] - grants_before[p]) / real'(total));
      if (port_grants[p] - grants_before[p] < least)
        least = port_grants[p] - grants_before[p];
    end
    // The five-grant bound leaves every port at least one grant in twelve, even with the busy planes alternating.
    if (least * 12 < total - 12)
      report_error($sformatf("%s: a port got %0d of %0d grants", phase, least, total));
  endtask

  task automatic run_fairness();
    int grants_before [NUM_PORTS];
    watchdog_edges = 6000;
    set_start(2);
    load_stripes(1);
    wait_ingest_idle();
    set_start(10);
    load_stripes(1);
    wait_ingest_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      bank_target[p] = 2;
      plane_target[p] = p < 3 ? int'(PLANE_INT) : int'(PLANE_H);
    end

    // bank 2 idle
    set_modes(MODE_BANK);
    core_cycles(50);
    grants_before = port_grants;
    core_cycles(400);
    share_report("idle bank", grants_before);

    // bank 2 loading
    set_start(2);
    load_stripes(1);
    wait_beat_index(SILENT_BEATS + 1);
    grants_before = port_grants;
    wait_beat_index(LAST_BEAT);
    share_report("loading bank", grants_before);
    wait_ingest_idle();

    // idle, then loading
    set_start(10);
    grants_before = port_grants;
    core_cycles(150);
    load_stripes(1);
    wait_ingest_idle();
    share_report("idle then loading", grants_before);
    $display("longest wait of an eligible head: %0d grants", longest_wait);
    drain();
  endtask

  // RUN: STRIPE BOUNDARIES
  task automatic boundary_reads(input int stripe);
    for (int p = 0; p < NUM_PLANES; p++) begin
      port_mode[p] = MODE_FIXED;
      fixed_request[p] = {2'(p), 4'(stripe), 7'(WINDOW_ROWS - 1)};
    end
    port_mode[4] = MODE_FIXED;
    fixed_request[4] = {2'(PLANE_D), 4'(stripe), 7'(WINDOW_ROWS - 2)};
    port_mode[5] = MODE_FIXED;
    fixed_request[5] = {2'(PLANE_INT), 4'((stripe + 1) % NUM_STRIPES), 7'(0)};
  endtask

  task automatic boundary_group(input int first, input int count, input bit with_reads, inout int loaded);
    logic [31:0] result;
    bit slverr;
    set_start(first);
    load_stripes(count);
    for (int i = 0; i < count; i++) begin
      wait_beat_index(LAST_BEAT - 6);
      if (with_reads)
        boundary_reads((first + i) % NUM_STRIPES);
      apb_begin(1'b0, REG_LOADED, 32'd0);
      if (i < count - 1)
        wait_beat_index(SILENT_BEATS + 1);
      else
        core_cycles(30);
      set_modes(MODE_OFF);
      apb_conclude(1'b0, REG_LOADED, result, slverr);
    end
    wait_ingest_idle();
    loaded += count;
    apb_expect(REG_LOADED, 32'(loaded));
    apb_expect(REG_STRIPE, 32'h100 | 32'((first + count) % NUM_STRIPES));
    drain();
  endtask

  task automatic run_boundary();
    int loaded;
    watchdog_edges = 9000;
    loaded = 0;
    boundary_group(7, 2, 1'b0, loaded);
    boundary_group(15, 3, 1'b0, loaded);
    boundary_group(7, 2, 1'b1, loaded);
    boundary_group(15, 3, 1'b1, loaded);
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      $display("plane %0d row 127: %0d reads before its write, %0d within six edges after it", plane, last_row_before[plane], last_row_after[plane]);
      if (last_row_before[plane] == 0 || last_row_after[plane] == 0)
        report_error($sformatf("row 127 of plane %0d was not read on both sides of its write", plane));
    end
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    logic [31:0] result;
    bit slverr;
    bit done;
    int old_pointer;
    int new_pointer;
    int accepted;
    int refused;
    logic [11:0] unmapped [6];
    watchdog_edges = 12000;
    unmapped = '{12'h010, 12'h014, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // identity and reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    apb_expect(REG_STRIPE, 32'h100);
    apb_expect(REG_LOADED, 32'd0);
    apb_expect(REG_ERROR, 32'd0);

    // unmapped offsets and read-only registers
    foreach (unmapped[i]) begin
      apb_check(1'b0, unmapped[i], 32'd0, result, slverr);
      apb_check(1'b1, unmapped[i], 32'hFFFF_FFFF, result, slverr);
    end
    apb_check(1'b1, REG_ID, 32'h0, result, slverr);
    apb_check(1'b1, REG_LOADED, 32'h1234, result, slverr);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_LOADED, 32'd0);
    apb_expect(REG_STRIPE, 32'h100);

    // start value while idle
    set_start(32'hFFFF_FFF9);
    apb_expect(12'h006, 32'h109);
    load_stripes(1);
    readable = 16'h0200;
    port_mode[0] = MODE_RANDOM;
    wait_ingest_idle();
    apb_expect(REG_LOADED, 32'd1);
    apb_expect(REG_STRIPE, 32'h10A);

    // refused in mid-stripe
    load_stripes(1);
    wait_beat_index(40);
    apb_check(1'b1, REG_STRIPE, 32'd3, result, slverr);
    if (!slverr)
      report_error("start value accepted in mid-stripe");
    apb_expect(REG_STRIPE, 32'h00A);
    wait_ingest_idle();
    apb_expect(12'h00B, 32'd2);
    apb_expect(REG_STRIPE, 32'h10B);
    set_modes(MODE_OFF);
    wait_reads_done();

    // start value against beat 0
    accepted = 0;
    refused = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int beat_edge;
      old_pointer = stripe_pointer;
      new_pointer = (stripe_pointer + 5) % NUM_STRIPES;
      ingest_pause = 1'b1;
      next_beat_count = SILENT_BEATS + 1;
      next_tlast_beat = SILENT_BEATS;
      hold_beat = 1;
      load_stripes(1);
      @(apb_tick);
      apb_begin(1'b1, REG_STRIPE, 32'(new_pointer));
      @(apb_tick);
      beat_edge = apb_pickup_core_edge + 6 + 2 * trial;
      while (core_edge < beat_edge - 1)
        @(core_tick);
      ingest_pause = 1'b0;
      apb_finish(done);
      if (done && apb_error) begin
        refused++;
      end else if (done) begin
        accepted++;
        stripe_pointer = new_pointer;
      end
      hold_beat = -1;
      wait_ingest_idle();
      apb_expect(REG_STRIPE, 32'h100 | 32'(stripe_pointer));
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        queue_read(plane, plane, old_pointer, 0);
        queue_read(plane, plane, new_pointer, 0);
      end
      set_modes(MODE_LIST);
      wait_reads_done();
    end
    $display("start value against beat 0: %0d accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0)
      report_error("the sweep did not cross the edge at which the core takes the write");

    // back-to-back transfers
    new_pointer = (stripe_pointer + 3) % NUM_STRIPES;
    chain_add(1'b0, REG_LOADED, 32'd0);
    chain_add(1'b0, REG_ERROR, 32'd0);
    chain_add(1'b0, REG_ID, 32'd0);
    chain_add(1'b0, REG_STRIPE, 32'd0);
    chain_add(1'b1, REG_STRIPE, 32'(new_pointer));
    chain_add(1'b0, REG_STRIPE, 32'd0);
    chain_add(1'b1, REG_ERROR, 32'd0);
    chain_add(1'b0, REG_ERROR, 32'd0);
    apb_chain();
    apb_expect(REG_STRIPE, 32'h100 | 32'(new_pointer));

    // clearing the error flag
    apb_expect(REG_ERROR, 32'd1);
    apb_check(1'b1, REG_ERROR, 32'd0, result, slverr);
    apb_expect(REG_ERROR, 32'd1);
    apb_check(1'b1, REG_ERROR, 32'hFFFF_FFFF, result, slverr);
    error_flag = 1'b0;
    apb_expect(REG_ERROR, 32'd0);

    // late tlast on bank 0, past beat 256
    set_start(NUM_BANKS);
    old_pointer = stripe_pointer;
    next_beat_count = LATE_TLAST_BEAT + 1;
    next_tlast_beat = LATE_TLAST_BEAT;
    ingest_gap_percent = 30;
    load_stripes(1);
    readable = 16'(1 << old_pointer);
    port_mode[0] = MODE_RANDOM;
    wait_beat_index(300);
    apb_expect(REG_STRIPE, 32'(old_pointer));
    wait_ingest_idle();
    apb_expect(REG_ERROR, 32'd1);
    apb_expect(REG_LOADED, 32'd3);
    apb_expect(REG_STRIPE, 32'h100 | 32'((old_pointer + 1) % NUM_STRIPES));
    set_modes(MODE_LIST);
    for (int i = 0; i < NUM_PLANES * WINDOW_ROWS; i++)
      queue_read(i % NUM_PORTS, i % NUM_PLANES, old_pointer, i / NUM_PLANES);
    wait_reads_done();
    apb_check(1'b1, 12'h00E, 32'd1, result, slverr);
    error_flag = 1'b0;
    apb_expect(REG_ERROR, 32'd0);
    drain();
  endtask

  // RUN: REGISTER TRANSFERS ACROSS RESETS
  localparam int KIND_REFUSED = 0;                          // start value written in mid-stripe
  localparam int KIND_ACCEPTED = 1;                         // start value written while idle
  localparam int KIND_READ = 2;
  localparam int KINDS = 3;
  localparam int CASE_START_VALUE = 12;
  localparam int REFUSED_BEFORE = 5;                        // pointer before a start value write
  localparam int READ_BEFORE = 9;
  localparam real EDGE_CLEARANCE_NS = 0.03;
  localparam real FIRST_OFFSET_NS = -6.0;                   // reset fall relative to the setup edge
  localparam real LAST_OFFSET_NS = 72.0;
  localparam real FINE_STEP_NS = 0.25;
  localparam real COARSE_STEP_NS = 0.7;
  localparam int TRANSFER_EDGES_BOUND = 40;

  localparam int FAULT_STATUS_ONLY = 0;
  localparam int FAULT_TAKEN_TWICE = 1;
  localparam int FAULT_READ_AFTER_TAKE = 2;
  localparam int FAULT_NO_SUCH_TAKE = 3;
  localparam int FAULT_NOT_COMPLETED = 4;
  localparam int FAULT_VALUE = 5;
  localparam int FAULT_READ_BACK = 6;
  localparam int FAULTS = 7;

  real core_rise_time;
  real core_rise_period;
  int case_count;
  int case_failures;
  int case_before [KINDS];
  int case_after [KINDS];
  int case_cut [KINDS];
  int case_faults [KINDS][FAULTS];

  always @(posedge core_clk) begin
    core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_REFUSED: return "refused STRIPE write";
      KIND_ACCEPTED: return "accepted STRIPE write";
      default: return "STRIPE read";
    endcase
  endfunction

  function automatic string fault_name(input int fault);
    case (fault)
      FAULT_STATUS_ONLY: return "completed without pslverr but the pointer was not set";
      FAULT_TAKEN_TWICE: return "taken before the reset and again after it";
      FAULT_READ_AFTER_TAKE: return "returned the value after the reset though the core took it before";
      FAULT_NO_SUCH_TAKE: return "result of a take that the timing rules out";
      FAULT_NOT_COMPLETED: return "never completed";
      FAULT_VALUE: return "status or value of no take";
      default: return "STRIPE read back failed";
    endcase
  endfunction

  // A pin that changes at a rising edge of either clock would race it, so the change moves past the edge.
  function automatic real clear_of_edges(input real target);
    real moved;
    real core_phase;
    real apb_phase;
    real apb_first;
    moved = target;
    apb_first = APB_PHASE_NS + APB_HALF_NS;
    for (int i = 0; i < 8; i++) begin
      core_phase = moved - core_rise_time - core_rise_period * $floor((moved - core_rise_time) / core_rise_period);
      apb_phase = moved - apb_first - 2.0 * APB_HALF_NS * $floor((moved - apb_first) / (2.0 * APB_HALF_NS));
      if (core_phase > EDGE_CLEARANCE_NS && core_phase < core_rise_period - EDGE_CLEARANCE_NS
          && apb_phase > EDGE_CLEARANCE_NS && apb_phase < 2.0 * APB_HALF_NS - EDGE_CLEARANCE_NS)
        break;
      moved += 2.5 * EDGE_CLEARANCE_NS;
    end
    return moved;
  endfunction

  task automatic apb_wait_done(input int most_edges, output bit done, inout int done_edge);
    int guard;
    guard = 0;
    while (apb_busy && guard < most_edges) begin
      @(apb_tick);
      guard++;
    end
    done = apb_finished;
    if (done && done_edge < 0)
      done_edge = apb_edge;
    if (apb_busy) begin
      apb_abort = 1'b1;
      @(apb_tick);
    end
  endtask

  task automatic reset_case(input int kind, input int core_length, input int apb_length, input real offset);
    real setup_time;
    real fall_time;
    real take_latest;
    real block_time;
    int done_apb_edge;
    int entry_apb_edge;
    int release_apb_edge;
    int setup_apb_edge;
    int setup_core_edge;
    bit completed;
    bit slverr;
    logic [31:0] data;
    bit before_possible;
    bit before_certain;
    bit after_possible;
    bit read_back_done;
    bit read_back_error;
    int read_back_edge;
    logic [31:0] read_back;
    int pointer;
    int outcome;                                            // 0 take before, 1 take after, 2 cut
    int fault;
    string where;
    string seen;

    // starting state
    wait_ingest_idle();
    set_start(kind == KIND_READ ? READ_BEFORE : REFUSED_BEFORE);
    if (kind == KIND_REFUSED) begin
      load_stripes(1);
      wait_beat_index(2);
    end

    // transfer and reset pins
    @(apb_tick);
    apb_begin(kind != KIND_READ, REG_STRIPE, 32'(CASE_START_VALUE));
    setup_time = $realtime + 4.0 * APB_HALF_NS;
    fall_time = clear_of_edges(setup_time + offset);
    done_apb_edge = -1;
    while ($realtime + 2.0 * APB_HALF_NS < fall_time) begin
      @(apb_tick);
      if (apb_finished && done_apb_edge < 0)
        done_apb_edge = apb_edge;
    end
    #(fall_time - $realtime);
    ingest_pause = 1'b1;
    core_rst_n = 1'b0;
    core_fall_edge = core_edge;
    core_rise_planned = core_edge + core_length;
    core_rise_done = 1'b0;
    core_entry_edge = -1;
    core_fall_pending = 1'b1;
    if (apb_length > 0)
      apb_reset_fall_here();

    entry_apb_edge = -1;
    release_apb_edge = -1;
    read_back_edge = -1;
    block_time = 0.0;
    completed = 1'b0;
    fork
      // The core takes nothing from its reset entry, or from two edges after the fall of apb_rst_n.
      begin
        while (core_edge < core_fall_edge + (apb_length > 0 ? 2 : 3))
          @(core_tick);
        block_time = $realtime;
        while (core_edge < core_fall_edge + 3)
          @(core_tick);
        entry_apb_edge = apb_edge;
      end
      begin
        core_reset_rise();
        ingest_abort = 1'b1;
        stripes_to_send = 0;
        ingest_pause = 1'b0;
        while (core_edge < core_rise_edge + 3)
          @(core_tick);
        release_apb_edge = apb_edge;
      end
      begin
        if (apb_length > 0)
          apb_reset_rise(apb_length);
      end
      begin
        // The APB logic is in reset by the fourth edge after the fall, so psel drops right after it.
        if (apb_length > 0) begin
          while (apb_busy && apb_edge < apb_fall_edge + 3)
            @(apb_tick);
          if (apb_busy)
            apb_abort = 1'b1;
        end
        apb_wait_done(TRANSFER_EDGES_BOUND, completed, done_apb_edge);
      end
    join
    slverr = apb_error;
    data = apb_result;
    setup_apb_edge = apb_setup_apb_edge;
    setup_core_edge = apb_setup_core_edge;

    // TAKE WINDOWS
    // The request rises at the setup edge or the next apb_clk edge, since the slowest round trip of three core and
    // three apb_clk cycles must fit in four wait states, and the core takes it two or three core edges later.
    // Its acknowledge needs two apb_clk edges to complete the transfer.
    take_latest = setup_time + 2.0 * APB_HALF_NS + 3.0 * core_rise_period;
    before_possible = setup_core_edge + 2 <= core_fall_edge + 3;
    before_certain = block_time > take_latest + EDGE_CLEARANCE_NS;
    after_possible = completed && done_apb_edge >= release_apb_edge + 2;

    // read back
    if (apb_length > 0)
      while (apb_edge < apb_rise_edge + 2)
        @(apb_tick);
    apb_begin(1'b0, REG_STRIPE, 32'd0);
    apb_wait_done(TRANSFER_EDGES_BOUND, read_back_done, read_back_edge);
    read_back = apb_result;
    read_back_error = apb_error;
    if (apb_length > 0 && apb_setup_apb_edge < apb_rise_edge + 4)
      report_error($sformatf("bench: read back set up at apb edge %0d, pin rose after edge %0d", apb_setup_apb_edge, apb_rise_edge));
    pointer = int'(read_back[3:0]);

    // judgement
    outcome = -1;
    fault = -1;
    if (!read_back_done || read_back_error || read_back != (32'h100 | 32'(pointer))) begin
      fault = FAULT_READ_BACK;
    end else if (!completed) begin
      outcome = 2;
      if (apb_length == 0)
        fault = FAULT_NOT_COMPLETED;
      else if (pointer != 0 && (kind == KIND_READ || pointer != CASE_START_VALUE))
        fault = FAULT_VALUE;
    end else begin
      case (kind)
        KIND_REFUSED:
          if (slverr && pointer == 0)
            outcome = 0;
          else if (!slverr && pointer == CASE_START_VALUE)
            outcome = 1;
          else if (!slverr && pointer == 0)
            fault = FAULT_STATUS_ONLY;
          else if (slverr && pointer == CASE_START_VALUE)
            fault = FAULT_TAKEN_TWICE;
          else
            fault = FAULT_VALUE;
        KIND_ACCEPTED:
          if (!slverr && pointer == 0)
            outcome = 0;
          else if (!slverr && pointer == CASE_START_VALUE)
            outcome = 1;
          else
            fault = FAULT_VALUE;
        default:
          if (!slverr && pointer == 0 && data == (32'h100 | 32'(READ_BEFORE)))
            outcome = 0;
          else if (!slverr && pointer == 0 && data == 32'h100)
            outcome = 1;
          else
            fault = FAULT_VALUE;
      endcase
      if (outcome == 0 && !before_possible)
        fault = FAULT_NO_SUCH_TAKE;
      if (outcome == 1 && (before_certain || !after_possible)) begin
        if (!before_possible)
          fault = FAULT_NO_SUCH_TAKE;
        else if (kind == KIND_READ)
          fault = FAULT_READ_AFTER_TAKE;
        else
          fault = FAULT_TAKEN_TWICE;
      end
    end

    // record
    case_count++;
    if (fault >= 0) begin
      case_failures++;
      case_faults[kind][fault]++;
      where = $sformatf("%s, core reset %0d edges", kind_name(kind), core_length);
      if (apb_length > 0)
        where = $sformatf("%s and APB reset %0d edges", where, apb_length);
      if (completed)
        seen = $sformatf("completed at apb edge %0d with pslverr %0d prdata %h", done_apb_edge, slverr, data);
      else
        seen = "not completed";
      seen = $sformatf("%s, setup at apb edge %0d, core logic in reset from apb edge %0d to %0d",
                       seen, setup_apb_edge, entry_apb_edge, release_apb_edge);
      if (read_back_done)
        seen = $sformatf("%s, STRIPE read back %h pslverr %0d", seen, read_back, read_back_error);
      else
        seen = $sformatf("%s, STRIPE read back never completed", seen);
      report_error($sformatf("%s, offset %0.2f ns: %s (%s)", where, offset, fault_name(fault), seen));
    end else if (outcome == 0) begin
      case_before[kind]++;
    end else if (outcome == 1) begin
      case_after[kind]++;
    end else begin
      case_cut[kind]++;
    end
    if (read_back_done)
      stripe_pointer = pointer;
  endtask

  task automatic run_reg_reset();
    int core_lengths [6];
    int pair_core [4];
    int pair_apb [4];
    real step;
    watchdog_edges = 2000000;
    core_lengths = '{4, 5, 8, 12, 20, 40};
    pair_core = '{4, 8, 20, 40};
    pair_apb = '{4, 4, 6, 10};
    case_count = 0;
    case_failures = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      case_before[kind] = 0;
      case_after[kind] = 0;
      case_cut[kind] = 0;
      for (int fault = 0; fault < FAULTS; fault++)
        case_faults[kind][fault] = 0;
    end

    // The minimum lengths get the fine step, the others one still shorter than a core cycle.
    for (int kind = 0; kind < KINDS; kind++) begin
      foreach (core_lengths[i]) begin
        step = i == 0 ? FINE_STEP_NS : COARSE_STEP_NS;
        for (real offset = FIRST_OFFSET_NS; offset <= LAST_OFFSET_NS; offset += step)
          reset_case(kind, core_lengths[i], 0, offset);
      end
      foreach (pair_core[i]) begin
        step = i == 0 ? FINE_STEP_NS : COARSE_STEP_NS;
        for (real offset = FIRST_OFFSET_NS; offset <= LAST_OFFSET_NS; offset += step)
          reset_case(kind, pair_core[i], pair_apb[i], offset);
      end
    end

    // summary
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: take before the reset %0d, one take after it %0d, cut by the APB reset %0d", kind_name(kind),
               case_before[kind], case_after[kind], case_cut[kind]);
      for (int fault = 0; fault < FAULTS; fault++)
        if (case_faults[kind][fault] > 0)
          $display("%s: %0d cases %s", kind_name(kind), case_faults[kind][fault], fault_name(fault));
      if (case_before[kind] == 0 || case_after[kind] == 0 || case_cut[kind] == 0)
        report_error($sformatf("the sweep of the %s did not reach every outcome", kind_name(kind)));
    end
    $display("FIGURE reset_cases %0d", case_count);
    $display("FIGURE reset_cases_failed %0d", case_failures);

    // the ingest after the last reset
    wait_ingest_idle();
    set_start(0);
    load_stripes(1);
    wait_ingest_idle();
    apb_expect(REG_LOADED, 32'd1);
    apb_expect(REG_STRIPE, 32'h101);
  endtask

  // RUN: REGISTER TRANSFERS AT POWER-UP
  localparam int POWER_UP_STRIPE_READ = 0;
  localparam int POWER_UP_LOADED_READ = 1;
  localparam int POWER_UP_STRIPE_WRITE = 2;
  localparam int POWER_UP_KINDS = 3;
  localparam int POWER_UP_STATES = 256;
  localparam int POWER_UP_APB_RESET = 5;
  localparam int POWER_UP_START_VALUE = 7;
  localparam logic [3:0] POWER_UP_POINTER = 4'hF;           // flop values before the core reset has acted
  localparam logic [7:0] POWER_UP_ROW = 8'd44;
  localparam logic [15:0] POWER_UP_LOADED = 16'h2679;
  localparam logic [15:0] POWER_UP_RESPONSE = 16'h0A5F;
  localparam int POWER_UP_EDGES_BOUND = 60;

  int power_up_failures [POWER_UP_KINDS];
  int power_up_symptoms [POWER_UP_KINDS][4];                // status or data, take, completion, read back

  // Deposits and the take probe name RTL signals, so they are built only with BENCH_RTL, which the
  // bench script defines. A netlist build of the bench leaves them out and fails this run.
`ifdef BENCH_RTL
  localparam bit RTL_PROBES = 1'b1;

  // The take is sampled at the negedge before its edge, where every term of it is a settled core flop.
  always @(negedge core_clk)
    if (take_counting && dut.register_take)
      take_count++;
`else
  localparam bit RTL_PROBES = 1'b0;
`endif

  function automatic string power_up_kind_name(input int kind);
    case (kind)
      POWER_UP_STRIPE_READ: return "STRIPE read";
      POWER_UP_LOADED_READ: return "LOADED read";
      default: return "STRIPE write";
    endcase
  endfunction

  function automatic string power_up_name(input logic [7:0] state);
    string ingest;
    if (state[7])
      ingest = "mid-stripe";
    else
      ingest = "idle";
    return $sformatf("core reset synchronizer %b%b, request synchronizer %b%b, acknowledge %b, APB live synchronizer %b%b, ingest %s",
                     state[0], state[1], state[2], state[3], state[4], state[5], state[6], ingest);
  endfunction

  // State bits, each pair first stage first: 0-1 core reset synchronizer, 2-3 request synchronizer,
  // 4 acknowledge, 5-6 APB live synchronizer, 7 ingest in mid-stripe.
  task automatic deposit_power_up(input logic [7:0] state);
`ifdef BENCH_RTL
    dut.u_core_reset_sync.first_stage = state[0];
    dut.u_core_reset_sync.second_stage = state[1];
    dut.u_regs_core.u_request_sync.first_stage = state[2];
    dut.u_regs_core.u_request_sync.sync_out = state[3];
    dut.u_regs_core.core_acknowledge = state[4];
    dut.u_apb_live_sync.first_stage = state[5];
    dut.u_apb_live_sync.second_stage = state[6];
    dut.u_regs_core.response_data = POWER_UP_RESPONSE;
    dut.u_regs_core.response_error = 1'b1;
    dut.u_ingest.stripe_pointer = POWER_UP_POINTER;
    dut.u_ingest.row_count = state[7] ? POWER_UP_ROW : 8'd0;
    dut.u_ingest.loaded_count = POWER_UP_LOADED;
    dut.u_ingest.tlast_error = 1'b1;
`endif
  endtask

  // Each case stops core_clk, which then holds its flops as a power-up does, and restarts both domains.
  task automatic power_up_case(input int kind, input logic [7:0] state, input int core_length, input real start_offset);
    bit write;
    logic [11:0] offset;
    logic [31:0] expected_data;
    logic [31:0] expected_read_back;
    real release_time;
    real done_time;
    bit completed;
    int done_apb_edge;
    logic [31:0] data;
    bit slverr;
    int takes;
    bit read_back_done;
    int read_back_edge;
    logic [31:0] read_back;
    bit read_back_error;
    bit symptom [4];
    bit failed;

    write = kind == POWER_UP_STRIPE_WRITE;
    offset = kind == POWER_UP_LOADED_READ ? REG_LOADED : REG_STRIPE;
    expected_data = kind == POWER_UP_LOADED_READ ? 32'd0 : 32'h100;
    expected_read_back = write ? 32'h100 | 32'(POWER_UP_START_VALUE) : 32'h100;

    // power-up
    core_clock_held = 1'b1;
    #(2.0 * core_period_ns);
    core_rst_n = 1'b0;
    @(negedge apb_clk);
    apb_reset_fall_here();
    deposit_power_up(state);
    core_entry_edge = core_edge;
    flush_core_state();
    core_in_reset = 1'b1;
    core_checks_on = 1'b0;
    core_fall_pending = 1'b0;
    core_fall_edge = core_edge;
    core_low_from = core_edge + APB_JUDGED_FROM;
    core_rise_planned = core_edge + core_length;
    core_rise_done = 1'b0;
    apb_reset_rise(POWER_UP_APB_RESET);

    // transfer, then core_clk
    while (apb_edge < apb_rise_edge + 2)
      @(apb_tick);
    apb_begin(write, offset, 32'(POWER_UP_START_VALUE));
    while (apb_edge < apb_rise_edge + 4)
      @(apb_tick);
    if (apb_setup_apb_edge != apb_rise_edge + 4)
      report_error($sformatf("bench: power-up transfer set up at apb edge %0d, pin rose after edge %0d", apb_setup_apb_edge, apb_rise_edge));
    #(start_offset);
    core_clock_held = 1'b0;

    release_time = -1.0;
    done_time = -1.0;
    done_apb_edge = -1;
    take_count = 0;
    completed = 1'b0;
    fork
      begin
        core_reset_rise();
        while (core_edge < core_rise_edge + 2)
          @(core_tick);
        take_counting = 1'b1;
        @(core_tick);
        release_time = $realtime;
      end
      begin
        apb_wait_done(POWER_UP_EDGES_BOUND, completed, done_apb_edge);
        if (completed)
          done_time = $realtime;
        take_counting = 1'b0;
      end
    join
    take_counting = 1'b0;
    takes = take_count;
    data = apb_result;
    slverr = apb_error;

    // read back
    read_back_edge = -1;
    apb_begin(1'b0, REG_STRIPE, 32'd0);
    apb_wait_done(POWER_UP_EDGES_BOUND, read_back_done, read_back_edge);
    read_back = apb_result;
    read_back_error = apb_error;
    if (read_back_done && !read_back_error)
      stripe_pointer = int'(read_back[3:0]);

    // judgement
    symptom[0] = completed && (slverr || (!write && data != expected_data));
    symptom[1] = takes != 1;
    symptom[2] = !completed || done_time <= release_time;
    symptom[3] = !read_back_done || read_back_error || read_back != expected_read_back;
    failed = symptom[0] || symptom[1] || symptom[2] || symptom[3];
    case_count++;
    if (failed) begin
      string seen;
      case_failures++;
      power_up_failures[kind]++;
      for (int i = 0; i < 4; i++)
        power_up_symptoms[kind][i] += int'(symptom[i]);
      if (completed)
        seen = $sformatf("completed %0.1f ns after the core logic left reset with pslverr %0d prdata %h", done_time - release_time, slverr, data);
      else
        seen = "not completed";
      seen = $sformatf("%s, %0d takes after the core logic left reset", seen, takes);
      if (read_back_done)
        seen = $sformatf("%s, STRIPE read back %h pslverr %0d", seen, read_back, read_back_error);
      else
        seen = $sformatf("%s, STRIPE read back never completed", seen);
      report_error($sformatf("%s at power-up, %s, core reset %0d edges, core_clk starts %0.2f ns after the setup edge: %s; expected %s, one take after the reset and STRIPE read back %h",
                             power_up_kind_name(kind), power_up_name(state), core_length, start_offset, seen,
                             write ? "pslverr 0" : $sformatf("pslverr 0 prdata %h", expected_data), expected_read_back));
    end
  endtask

  task automatic run_reg_power_up();
    int core_lengths [3];
    real start_offsets [5];
    int failures_before;
    string line;
    int grid_failures [3][5];
    watchdog_edges = 20000000;
    if (!RTL_PROBES) begin
      report_error("reg_power_up deposits power-up values into RTL flops, and this build has no BENCH_RTL");
      return;
    end
    core_lengths = '{4, 5, 16};
    start_offsets = '{0.35, 3.3, 6.55, 12.1, 27.9};
    case_count = 0;
    case_failures = 0;
    for (int kind = 0; kind < POWER_UP_KINDS; kind++) begin
      power_up_failures[kind] = 0;
      for (int i = 0; i < 4; i++)
        power_up_symptoms[kind][i] = 0;
    end

    // sweep
    foreach (core_lengths[i])
      foreach (start_offsets[j]) begin
        failures_before = case_failures;
        for (int state = 0; state < POWER_UP_STATES; state++)
          for (int kind = 0; kind < POWER_UP_KINDS; kind++)
            power_up_case(kind, 8'(state), core_lengths[i], start_offsets[j]);
        grid_failures[i][j] = case_failures - failures_before;
      end

    // summary
    for (int kind = 0; kind < POWER_UP_KINDS; kind++)
      $display("%s at power-up: %0d of %0d cases failed, %0d with a wrong status or data, %0d without exactly one take after the reset, %0d not completed after the reset, %0d with a wrong STRIPE read back",
               power_up_kind_name(kind), power_up_failures[kind], POWER_UP_STATES * $size(core_lengths) * $size(start_offsets),
               power_up_symptoms[kind][0], power_up_symptoms[kind][1], power_up_symptoms[kind][2], power_up_symptoms[kind][3]);
    foreach (core_lengths[i]) begin
      line = $sformatf("core reset %0d edges, failed cases by core_clk start after the setup edge:", core_lengths[i]);
      foreach (start_offsets[j])
        line = $sformatf("%s %0.2f ns %0d,", line, start_offsets[j], grid_failures[i][j]);
      $display("%s of %0d each", line.substr(0, line.len() - 2), POWER_UP_STATES * POWER_UP_KINDS);
    end
    $display("FIGURE power_up_cases %0d", case_count);
    $display("FIGURE power_up_cases_failed %0d", case_failures);

    // the ingest after the last power-up
    wait_ingest_idle();
    set_start(0);
    load_stripes(1);
    wait_ingest_idle();
    apb_expect(REG_LOADED, 32'd1);
    apb_expect(REG_STRIPE, 32'h101);
    apb_expect(REG_ERROR, 32'd0);
  endtask

  // MAIN
  initial begin
    int seed;
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      block_state = 32'(seed) * 32'h9E37_79B9 | 32'd1;
    end

    // The simulator (Verilator 5.046) carries the values set above past a timing control inside an if,
    // which would hold error_count at 0 to the end, so a delay control clears them first.
    #0;
    if (test_name != "reg_power_up") begin
      start_of_run();
      $display("run %s: out of reset at core edge %0d", test_name, core_edge);
    end

    case (test_name)
      "workload": run_workload(1'b0);
      "stripe_order": run_workload(1'b1);
      "model": run_model();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "idle": run_idle();
      "loading_reads": run_loading_reads();
      "fairness": run_fairness();
      "boundary": run_boundary();
      "regs": run_regs();
      "reg_reset": run_reg_reset();
      "reg_power_up": run_reg_power_up();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_edge);
    $display("beats %0d, stripes completed %0d, responses checked %0d, not judged %0d, dropped by reset %0d",
             beats_taken, stripes_completed, responses_checked, responses_unchecked, requests_dropped);
    $display("grants judged %0d, without contention %0d, longest eligible wait %0d, APB transfers %0d, cut by a reset %0d",
             grants_judged, free_grants, longest_wait, apb_transfers, apb_aborts);
    if (latency_max > 0)
      $display("latency %0d to %0d edges", latency_min, latency_max);
    if (apb_core_waits_max > 0)
      $display("core register wait states %0d to %0d", apb_core_waits_min, apb_core_waits_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
