// ---------------------------------------------------------------------------
// bbrx_tb_monitor.sv : received packet collector and scoreboard
// ---------------------------------------------------------------------------
module bbrx_tb_monitor (
  input  logic        clk_lc,
  input  logic        rst_lc_n,
  input  logic [31:0] lc_out_data,
  input  logic        lc_out_valid,
  output logic        lc_out_ready
);

  localparam int  MAX_LINES     = 65536;
  localparam int  MAX_PACKETS   = 4096;
  localparam int  LANES         = 4;
  localparam int  REPORT_LIMIT  = 24;
  localparam real OUTPUT_DELAY  = 1.0;
  // The packet on lc_out at rst_rf_n must carry CUT with 12 or more words
  // to come, and may arrive whole without it with fewer.
  localparam int  CUT_WORDS     = 12;

  // Trailer and timestamp limits
  localparam int  FULL_PEAK     = 64;
  localparam real GAIN_AT_0DBFS = 32.0;
  localparam real GAIN_PER_DB   = 8.0 / 6.0206;
  localparam real GAIN_WINDOW   = 3.0;
  localparam int  STAMP_OFFSET  = 31;
  localparam int  STAMP_WINDOW  = 5;

  // Early records and the AGE word
  localparam real LC_NOMINAL    = 1000.0 / 48.0;
  localparam real LC_PERIOD     = 20.833;
  localparam int  AGE_WINDOW    = 24;
  localparam real EARLY_LIMIT   = 2000.0;
  localparam int  MERGE_CYCLES  = 4;
  // The merge leaves three idle cycles between records
  localparam int  RECORD_GAP    = 3;
  localparam int  HEADER_SAMPLES = 58 * 32;
  localparam real HIT_DELAY     = 40.0;

  // =========================================================================
  // Settings and results
  // =========================================================================
  int  ready_percent = 100;
  bit  hold_ready_low = 1'b0;

  // Lanes on which a packet without a good CRC may arrive beyond the
  // expected ones, where the case leaves detection open
  logic [3:0] lenient_lanes = 4'b0000;
  int         tolerated_packets = 0;
  bit         verbose = 1'b0;
  int  errors = 0;
  int  reports = 0;

  // Record format of the design before early records and the AGE word:
  // header, timestamp, payload words, trailer
  bit  old_format = 1'b0;

  // Set while a packet is being received on lc_out
  bit          in_packet = 1'b0;
  int          words_left = 0;
  logic [31:0] packet [$];

  // After a family reset the packet in mid-read must end with CUT set, and
  // each lane's first packet after the reset may carry CUT.
  bit  expect_cut = 1'b0;
  bit  cut_allowed [LANES] = '{default: 1'b0};
  int  cut_packets = 0;
  int  dropped_partials = 0;
  int  received_packets = 0;

  // =========================================================================
  // Expected packets per lane
  // =========================================================================
  logic [65:0] expect_lines [MAX_LINES];
  logic [33:0] timing_lines [MAX_PACKETS];

  logic [63:0] lane_words    [LANES][$];
  int          packet_first  [LANES][$];
  int          packet_length [LANES][$];
  int          packet_sample [LANES][$];
  bit          packet_optional [LANES][$];
  int          next_packet   [LANES];

  // Rate measurement from the first and last matched packet of each lane
  // Scenario sample at which the timestamp count last restarted, which
  // tells apart packets of one lane with identical words
  longint      stamp_origin = 0;
  longint      prior_origin = 0;
  int          now_sample = 0;

  // A packet that its lane ends early when it is disabled in mid-payload
  int          short_lane  = -1;
  int          short_index = -1;

  // A packet that its lane takes with EDR set when it was sent at basic rate
  int          sync_error_lane  = -1;
  int          sync_error_index = -1;

  int          matched    [LANES];
  int          first_sample [LANES];
  int          last_sample  [LANES];
  logic [31:0] first_stamp  [LANES];
  logic [31:0] last_stamp   [LANES];
  logic [31:0] prior_stamp  [LANES];
  bit          stamp_valid  [LANES];
  // Readings of each lane's sample count for the rate figure, one for each
  // record with an AGE word since the lane's last release: the time at which
  // its header word was presented (ns), and the lane's time base then
  // (timestamp plus the lane samples that AGE gives), less the first
  real         count_time   [LANES][$];
  longint      count_value  [LANES][$];
  logic [31:0] count_origin [LANES];
  // Bench-only check of the rate figure: scales every count reading by
  // (1 - 1/N), as a lane that loses one sample in N would read
  int          rate_perturb = 0;

  // Thresholds, packet levels and noise from case.txt
  int          lane_threshold [LANES];
  int          air_sample [$];
  real         air_level  [$];
  bit          noiseless = 1'b0;

  // Sync bits that the bench inverted in the lanes' sync words
  int          peak_loss = 0;

  // Air timing: the radio launches scenario sample n at clk_rf launch
  // start_launch + n, and samples after delay_from come delay_launches later
  real         rf_period = 7.8125;
  longint      start_launch = 0;
  int          delay_from = -1;
  int          delay_launches = 0;

  // Release times of the family reset, for the hit time behind a timestamp
  real         release_time = 0.0;
  real         prior_release_time = 0.0;

  // Early records of each expected packet
  bit          packet_early  [LANES][$];
  bit          early_seen    [LANES][$];
  logic [31:0] early_header  [LANES][$];
  logic [31:0] early_stamp   [LANES][$];
  logic [31:0] early_trailer [LANES][$];
  real         early_time    [LANES][$];
  real         header_time   [LANES][$];
  longint      header_blocked [LANES][$];
  int          header_watch  [LANES];
  int          early_next    [LANES];
  int          early_records = 0;
  real         latest_early  = 0.0;

  // lc_out cycles taken by other words or a stall, and the presentation of
  // the header word now on the port
  longint      blocked_cycles = 0;
  bit          header_pending = 1'b0;
  real         header_present = 0.0;
  longint      header_present_blocked = 0;
  real         record_present = 0.0;
  longint      record_blocked = 0;

  // AGE against the bench's own measurement
  int          aged_records = 0;
  int          largest_age_error = 0;
  real         largest_id_wait = 0.0;

  // A packet that its lane ends when a commit takes effect in its payload,
  // or in its header
  int          abort_lane  = -1;
  int          abort_index = -1;
  int          abort_low   = 0;
  int          abort_high  = 0;
  real         abort_deadline = 0.0;
  bit          abort_header = 1'b0;

  // lc_out_ready is held low once the given payload word of a lane's long
  // record has been taken, or once stall_left words of its record are
  // still to come
  int          stall_lane  = -1;
  int          stall_words = 0;
  int          stall_left  = -1;
  bit          stalled     = 1'b0;

  // The last cut packet: payload words equal to the stored packet, and all
  int          cut_genuine = -1;
  int          cut_words   = 0;
  logic [31:0] cut_trailer = '0;

  function automatic void fail(input string message);
    errors++;
    if (reports < REPORT_LIMIT)
      $display("BENCH FAIL: %s (%0t)", message, $realtime);
    else if (reports == REPORT_LIMIT)
      $display("BENCH FAIL: further reports suppressed");
    reports++;
  endfunction

  function automatic int payload_words(input logic [31:0] header);
    return (int'(header[10:0]) + 3) / 4;
  endfunction

  function automatic void split(input string line, ref string tokens [$]);
    string token;
    token = "";
    tokens.delete();
    for (int index = 0; index < line.len(); index++)
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r") begin
        if (token.len() > 0)
          tokens.push_back(token);
        token = "";
      end
      else
        token = {token, string'(line[index])};
    if (token.len() > 0)
      tokens.push_back(token);
  endfunction

  // Returns 0 when case.txt is missing or lacks a lane or packet table
  function automatic bit load_facts(input string folder);
    int    file;
    int    section;
    int    lanes_seen;
    string line;
    string tokens [$];

    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0)
      return 1'b0;
    section    = 0;
    lanes_seen = 0;
    noiseless  = 1'b0;
    peak_loss  = 0;
    air_sample.delete();
    air_level.delete();
    foreach (lane_threshold[lane])
      lane_threshold[lane] = FULL_PEAK;
    while ($fgets(line, file) > 0) begin
      split(line, tokens);
      if (tokens.size() == 0)
        continue;
      if (tokens[0] == "Noise:")
        noiseless = (tokens.size() > 1 && tokens[1] == "none.");
      else if (tokens[0] == "Lanes")
        section = 1;
      else if (tokens[0] == "Packets")
        section = 2;
      else if (tokens[0] == "Expected" || tokens[0] == "Configuration")
        section = 0;
      else if (section == 1 && tokens.size() >= 11 && tokens[0] != "lane") begin
        lane_threshold[tokens[0].atoi() % LANES] = tokens[tokens.size() - 2].atoi();
        lanes_seen++;
      end
      else if (section == 2 && tokens.size() >= 9 && tokens[0] != "start") begin
        air_level.push_back(tokens[5].atoreal());
        air_sample.push_back(tokens[7].atoi());
      end
    end
    $fclose(file);
    return lanes_seen > 0 && air_sample.size() > 0;
  endfunction

  // Returns 0 when the files hold fewer lines than the case's sizes state
  function automatic bit load(input string folder, input int line_count);
    int timing_count;
    int lane;
    int line;

    foreach (expect_lines[index])
      expect_lines[index] = '1;
    foreach (timing_lines[index])
      timing_lines[index] = '1;
    if (line_count > MAX_LINES)
      return 1'b0;
    abort_lane     = -1;
    abort_header   = 1'b0;
    stall_lane     = -1;
    stall_left     = -1;
    stalled        = 1'b0;
    delay_from     = -1;
    delay_launches = 0;

    // The scenario position of the last case stays until the next clk_rf
    // edge, and would pass every header of this case at once
    now_sample     = -1;
    $readmemh({folder, "/expect.hex"}, expect_lines);
    $readmemh({folder, "/timing.hex"}, timing_lines);
    if (line_count > 0 && expect_lines[line_count - 1] === '1)
      return 1'b0;
    if (!load_facts(folder))
      return 1'b0;

    for (lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      packet_first[lane].delete();
      packet_length[lane].delete();
      packet_sample[lane].delete();
      packet_optional[lane].delete();
      packet_early[lane].delete();
      early_seen[lane].delete();
      early_header[lane].delete();
      early_stamp[lane].delete();
      early_trailer[lane].delete();
      early_time[lane].delete();
      header_time[lane].delete();
      header_blocked[lane].delete();
      header_watch[lane] = 0;
      early_next[lane]   = 0;
      next_packet[lane]  = 0;
      matched[lane]      = 0;
      stamp_valid[lane]  = 1'b0;
    end
    for (line = 0; line < line_count; line++)
      lane_words[expect_lines[line][65:64]].push_back(expect_lines[line][63:0]);

    // Split each lane's words into packets by the LENGTH of each header
    timing_count = 0;
    for (lane = 0; lane < LANES; lane++) begin
      int index;
      index = 0;
      while (index < lane_words[lane].size()) begin
        int length;
        length = payload_words(lane_words[lane][index][31:0]) + 3;
        packet_first[lane].push_back(index);
        packet_length[lane].push_back(length);
        packet_optional[lane].push_back(1'b0);
        packet_early[lane].push_back(index + length <= lane_words[lane].size()
                                     && takes_early(lane_words[lane][index][31:0],
                                                    lane_words[lane][index + length - 1][31:0]));
        early_seen[lane].push_back(1'b0);
        early_header[lane].push_back('0);
        early_stamp[lane].push_back('0);
        early_trailer[lane].push_back('0);
        early_time[lane].push_back(-1.0);
        header_time[lane].push_back(-1.0);
        header_blocked[lane].push_back(0);
        index += length;
      end
      if (index != lane_words[lane].size()) begin
        fail($sformatf("expect.hex lane %0d ends inside a packet", lane));
        return 1'b0;
      end
      timing_count += packet_first[lane].size();
    end

    // Timing lines come in each lane's order, one per expected packet
    for (line = 0; line < timing_count; line++) begin
      if (timing_lines[line] === '1 || $isunknown(timing_lines[line]))
        return 1'b0;
      packet_sample[timing_lines[line][33:32]].push_back(int'(timing_lines[line][31:0]));
    end
    for (lane = 0; lane < LANES; lane++)
      if (packet_sample[lane].size() != packet_first[lane].size()) begin
        fail($sformatf("timing.hex does not match expect.hex on lane %0d", lane));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic int expected_packets();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += packet_first[lane].size();
    return total;
  endfunction

  // A lane that must receive nothing in this case: its expected packets
  // are dropped, so that any record it delivers is an extra packet.
  function automatic void forbid_lane(input int lane);
    packet_first[lane].delete();
    packet_length[lane].delete();
    packet_sample[lane].delete();
    packet_optional[lane].delete();
    packet_early[lane].delete();
    early_seen[lane].delete();
    early_header[lane].delete();
    early_stamp[lane].delete();
    early_trailer[lane].delete();
    early_time[lane].delete();
    header_time[lane].delete();
    header_blocked[lane].delete();
  endfunction

  // Packets not yet received with a sync word ending before the given
  // scenario sample may be lost to a reset.
  function automatic void release_before(input int sample);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = next_packet[lane]; index < packet_first[lane].size(); index++)
        if (packet_sample[lane][index] < sample)
          packet_optional[lane][index] = 1'b1;
  endfunction

  // A family reset restarts the timestamp count and may cut the packet
  // that each lane is handing over. The packet already on lc_out with
  // words to come must be cut.
  function automatic void family_reset();
    expect_cut = in_packet && words_left >= CUT_WORDS;
    for (int lane = 0; lane < LANES; lane++) begin
      stamp_valid[lane] = 1'b0;
      cut_allowed[lane] = 1'b1;
      count_time[lane].delete();
      count_value[lane].delete();
    end
  endfunction

  function automatic bit all_received();
    for (int lane = 0; lane < LANES; lane++)
      for (int index = next_packet[lane]; index < packet_first[lane].size(); index++)
        if (!packet_optional[lane][index])
          return 1'b0;
    return 1'b1;
  endfunction

  // =========================================================================
  // Framing rules of the output packet
  // =========================================================================
  function automatic int type_limit(input bit edr, input logic [3:0] packet_type);
    case (packet_type)
      4'd0, 4'd1: return 0;
      4'd3:       return 18;
      4'd5:       return 10;
      default:    ;
    endcase
    if (!edr)
      case (packet_type)
        4'd4:    return 28;
        4'd11:   return 185;
        4'd15:   return 341;
        default: return -1;
      endcase
    case (packet_type)
      4'd4:    return 56;
      4'd8:    return 85;
      4'd10:   return 369;
      4'd11:   return 554;
      4'd14:   return 681;
      4'd15:   return 1023;
      default: return -1;
    endcase
  endfunction

  // An expected packet gets an early record when its header passes and its
  // type carries a payload
  function automatic bit takes_early(input logic [31:0] header, input logic [31:0] trailer);
    return header[28] && !header[17] && !trailer[25] && type_limit(header[29], header[27:24]) > 0;
  endfunction

  function automatic void check_framing(input logic [31:0] words [$]);
    logic [31:0] header;
    logic [31:0] trailer;
    int          length;
    int          limit;

    header  = words[0];
    trailer = words[words.size() - 1];
    length  = int'(header[10:0]);
    limit   = type_limit(header[29], header[27:24]);

    if (header[15:11] != 0 || (old_format && header[16]))
      fail($sformatf("lane %0d header %h has reserved bits set", header[31:30], header));
    if ((trailer[24] && old_format) || trailer[7])
      fail($sformatf("lane %0d trailer %h has reserved bits set", header[31:30], trailer));
    else if (trailer[24] && int'(header[31:30]) != abort_lane && int'(header[31:30]) != short_lane)
      fail($sformatf("lane %0d trailer %h has ABORTED set with no commit during the packet",
                     header[31:30], trailer));
    if (header[17] && header[27:18] != 0)
      fail($sformatf("lane %0d ID packet header %h carries fields", header[31:30], header));
    if (header[17] && length != 0)
      fail($sformatf("lane %0d ID packet with LENGTH %0d", header[31:30], length));
    if (!header[28] && length != 0)
      fail($sformatf("lane %0d packet with failed HEC has LENGTH %0d", header[31:30], length));
    if (trailer[25] && length != 0)
      fail($sformatf("lane %0d unsupported packet has LENGTH %0d", header[31:30], length));
    if (limit < 0 && header[28] && !header[17] && !trailer[25])
      fail($sformatf("lane %0d type %0d (EDR %0d) delivered without UNSUPPORTED",
                     header[31:30], header[27:24], header[29]));
    if (limit >= 0 && length > limit)
      fail($sformatf("lane %0d LENGTH %0d above the type's %0d", header[31:30], length, limit));
    if (length % 4 != 0 && words.size() > 3) begin
      logic [31:0] last_word;
      last_word = words[words.size() - 2];
      if ((last_word >> (8 * (length % 4))) != 0)
        fail($sformatf("lane %0d unused bytes of the last payload word are %h",
                       header[31:30], last_word));
    end
  endfunction

  // =========================================================================
  // Matching against the lane's expected sequence
  // =========================================================================
  function automatic bit packet_matches(input int lane, input int index,
                                        input logic [31:0] words [$], input bit header_only);
    int first;
    first = packet_first[lane][index];
    if (packet_length[lane][index] != words.size())
      return 1'b0;
    for (int word = 0; word < words.size(); word++) begin
      logic [31:0] mask;
      logic [31:0] data;
      if (header_only && word > 0)
        break;
      {mask, data} = lane_words[lane][first + word];
      if (word == 0)
        mask[31:30] = 2'b00;
      if (((words[word] ^ data) & mask) != 0 || $isunknown(words[word] & mask))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string first_difference(input int lane, input int index,
                                             input logic [31:0] words [$]);
    int first;
    first = packet_first[lane][index];
    if (packet_length[lane][index] != words.size())
      return $sformatf("%0d words where %0d are expected", words.size(),
                       packet_length[lane][index]);
    for (int word = 0; word < words.size(); word++) begin
      logic [31:0] mask;
      logic [31:0] data;
      {mask, data} = lane_words[lane][first + word];
      if (word == 0)
        mask[31:30] = 2'b00;
      if (((words[word] ^ data) & mask) != 0 || $isunknown(words[word] & mask))
        return $sformatf("word %0d is %h where %h is expected under mask %h",
                         word, words[word], data, mask);
    end
    return "no difference";
  endfunction

  function automatic longint stamp_distance(input int lane, input int index,
                                           input logic [31:0] stamp);
    longint predicted;
    predicted = (longint'(packet_sample[lane][index]) - stamp_origin) / 2;
    return (longint'(stamp) > predicted) ? longint'(stamp) - predicted : predicted - longint'(stamp);
  endfunction

  // The timestamp counts lane samples, one per two ADC samples, from the
  // release of the family reset. STAMP_OFFSET is the pipeline from the ADC
  // pins to the detection, in lane samples.
  function automatic void check_stamp(input int lane, input int index, input logic [31:0] stamp);
    longint predicted;
    longint error;
    longint origin;

    // A packet detected before the last family reset may still be delivered
    // whole, with a timestamp of the count before that reset
    origin    = (longint'(packet_sample[lane][index]) < stamp_origin) ? prior_origin : stamp_origin;
    predicted = (longint'(packet_sample[lane][index]) - origin) / 2 + STAMP_OFFSET;
    error     = longint'(stamp) - predicted;
    if (verbose)
      $display("bench: lane %0d packet %0d timestamp %0d, %0d from the prediction", lane, index,
               stamp, error);
    if (error > STAMP_WINDOW || error < -STAMP_WINDOW)
      fail($sformatf("lane %0d packet %0d timestamp %0d where %0d +/- %0d is expected",
                     lane, index, stamp, predicted, STAMP_WINDOW));
  endfunction

  // CORR_PEAK is at least the lane's threshold, and without noise it counts
  // every sync bit that the bench left alone. LANE_GAIN brings the packet's
  // envelope to 512 at 12 bits.
  function automatic void check_trailer(input int lane, input int index, input logic [31:0] trailer);
    int  peak;
    int  code;
    real level;
    real expected;
    bit  known;

    peak = int'(trailer[6:0]);
    if (peak < lane_threshold[lane] || peak > FULL_PEAK)
      fail($sformatf("lane %0d packet %0d CORR_PEAK %0d outside %0d to %0d", lane, index, peak,
                     lane_threshold[lane], FULL_PEAK));
    if (noiseless && peak != FULL_PEAK - peak_loss)
      fail($sformatf("lane %0d packet %0d CORR_PEAK %0d without noise where %0d is expected",
                     lane, index, peak, FULL_PEAK - peak_loss));

    known = 1'b0;
    level = 0.0;
    foreach (air_sample[row])
      if (air_sample[row] == packet_sample[lane][index]) begin
        level = air_level[row];
        known = 1'b1;
      end
    if (!known) begin
      fail($sformatf("lane %0d packet %0d has no row in case.txt", lane, index));
      return;
    end
    code     = int'(trailer[15:8]);
    expected = GAIN_AT_0DBFS - GAIN_PER_DB * level;
    if (verbose)
      $display("bench: lane %0d packet %0d at %.1f dBFS, LANE_GAIN %0d against %.1f, CORR_PEAK %0d",
               lane, index, level, code, expected, peak);
    if (real'(code) < expected - GAIN_WINDOW || real'(code) > expected + GAIN_WINDOW)
      fail($sformatf("lane %0d packet %0d LANE_GAIN %0d outside %.1f +/- %.1f for %.1f dBFS",
                     lane, index, code, expected, GAIN_WINDOW, level));
  endfunction

  function automatic void record_match(input int lane, input int index,
                                       input logic [31:0] stamp, input bit after_reset);
    if (stamp_valid[lane] && !after_reset) begin
      logic [31:0] step;
      step = stamp - prior_stamp[lane];
      if (step == 0 || step[31])
        fail($sformatf("lane %0d timestamp %h does not advance from %h",
                       lane, stamp, prior_stamp[lane]));
    end
    prior_stamp[lane] = stamp;
    stamp_valid[lane] = !after_reset;
    if (matched[lane] == 0) begin
      first_sample[lane] = packet_sample[lane][index];
      first_stamp[lane]  = stamp;
    end
    last_sample[lane] = packet_sample[lane][index];
    last_stamp[lane]  = stamp;
    matched[lane]++;
  endfunction


  // =========================================================================
  // AGE word and early records
  // =========================================================================
  // The hit is the lane sample that the timestamp counts. Lane samples are
  // taken one per eight clk_rf cycles from the release of the family reset,
  // and HIT_DELAY covers the reset synchronizer and the port register.
  function automatic real hit_time(input int lane, input int index, input logic [31:0] stamp);
    real origin;
    origin = (longint'(packet_sample[lane][index]) < stamp_origin) ? prior_release_time : release_time;
    return origin + HIT_DELAY + real'(stamp) * 8.0 * rf_period;
  endfunction

  // AGE counts nominal clk_lc cycles from the hit to the edge at which the
  // header word was first presented on lc_out
  function automatic void check_age(input int lane, input int index, input logic [31:0] stamp,
                                    input logic [31:0] age, input string what);
    real measured;
    int  error;

    measured = (record_present - hit_time(lane, index, stamp)) / LC_NOMINAL;
    if (old_format) begin
      if (verbose)
        $display("bench: lane %0d %s %0d presented %.1f clk_lc cycles after its hit, %.0f ns after its header",
                 lane, what, index, measured, record_present - header_time[lane][index]);
      return;
    end
    // The sample time restarts at a family reset, so a record whose hit came
    // before the latest release carries all ones
    if (longint'(packet_sample[lane][index]) < stamp_origin && record_present > release_time) begin
      if (age !== 32'hffff_ffff)
        fail($sformatf("lane %0d %s %0d AGE %0d where all ones are expected after the family reset",
                       lane, what, index, age));
      return;
    end
    count_reading(lane, stamp, age);
    error    = int'(real'(age) - measured);
    aged_records++;
    if (error > largest_age_error || -error > largest_age_error)
      largest_age_error = (error < 0) ? -error : error;
    if (verbose)
      $display("bench: lane %0d %s %0d AGE %0d, bench %.1f", lane, what, index, age, measured);
    if (error > AGE_WINDOW || error < -AGE_WINDOW)
      fail($sformatf("lane %0d %s %0d AGE %0d where the bench measures %.1f +/- %0d",
                     lane, what, index, age, measured, AGE_WINDOW));
  endfunction

  function automatic real air_time(input int sample);
    longint launch;
    launch = start_launch + longint'(sample);
    if (delay_from >= 0 && sample > delay_from)
      launch += delay_launches;
    return (4.0 * real'(launch) - 3.5) * rf_period;
  endfunction

  // Notes the time and the blocked count at the end of each expected
  // packet's header on air
  function automatic void watch_headers();
    for (int lane = 0; lane < LANES; lane++)
      while (header_watch[lane] < packet_sample[lane].size()
             && packet_sample[lane][header_watch[lane]] + HEADER_SAMPLES <= now_sample) begin
        header_time[lane][header_watch[lane]]    = air_time(packet_sample[lane][header_watch[lane]]
                                                            + HEADER_SAMPLES);
        header_blocked[lane][header_watch[lane]] = blocked_cycles;
        header_watch[lane]++;
      end
  endfunction

  // The lane holds one early record, so a newer one may be dropped while the
  // early record of the lane's previous payload packet had not yet reached
  // lc_out at the end of this header
  function automatic bit early_excused(input int lane, input int index);
    for (int previous = index - 1; previous >= 0; previous--)
      if (packet_early[lane][previous])
        return !early_seen[lane][previous] || early_time[lane][previous] < 0.0
               || header_time[lane][index] < 0.0 || early_time[lane][previous] > header_time[lane][index];
    return 1'b0;
  endfunction

  // Header fields of an early record against an expected header
  function automatic bit early_matches(input int lane, input int index, input logic [31:0] header);
    logic [31:0] mask;
    logic [31:0] data;
    {mask, data} = lane_words[lane][packet_first[lane][index]];
    mask[31:30] = 2'b00;
    mask[16]    = 1'b0;
    mask[10:0]  = '0;
    if (lane == sync_error_lane && index == sync_error_index)
      mask[29] = 1'b0;
    return ((header ^ data) & mask) == 0 && !$isunknown(header);
  endfunction

  function automatic void check_early(input int lane, input logic [31:0] words [$],
                                      input logic [31:0] age);
    logic [31:0] header;
    logic [31:0] trailer;
    int          found;
    int          start;
    real         free_time;

    header  = words[0];
    trailer = words[words.size() - 1];
    early_records++;
    if (words.size() != 3 || header[10:0] != 0 || header[17] || !header[28]
        || type_limit(header[29], header[27:24]) <= 0)
      fail($sformatf("lane %0d early record with header %h and %0d words", lane, header,
                     words.size() + 1));
    if (trailer[31:16] != 0 || trailer[7])
      fail($sformatf("lane %0d early record trailer %h has status bits set", lane, trailer));
    if (words.size() != 3)
      return;

    // Early records of a lane come in the order received, each before its
    // own packet's full record
    start = (early_next[lane] > next_packet[lane]) ? early_next[lane] : next_packet[lane];
    // Among packets with the same header, the timestamp picks the closest
    found = -1;
    for (int index = start; index < packet_first[lane].size(); index++)
      if (packet_early[lane][index] && packet_sample[lane][index] <= now_sample
          && early_matches(lane, index, header)
          && (found < 0 || stamp_distance(lane, index, words[1]) < stamp_distance(lane, found, words[1])))
        found = index;
    if (found < 0) begin
      if (lenient_lanes[lane])
        tolerated_packets++;
      else
        fail($sformatf("lane %0d early record %h matches no expected packet after packet %0d",
                       lane, header, start - 1));
      return;
    end

    early_seen[lane][found]    = 1'b1;
    early_header[lane][found]  = header;
    early_stamp[lane][found]   = words[1];
    early_trailer[lane][found] = trailer;
    early_time[lane][found]    = record_present;
    early_next[lane]           = found + 1;
    check_stamp(lane, found, words[1]);
    check_age(lane, found, words[1], age, "early record");

    // Time from the end of the header on air, less the cycles in which lc_out
    // carried other words or was stalled
    if (header_time[lane][found] < 0.0 || record_present < header_time[lane][found])
      fail($sformatf("lane %0d early record of packet %0d ahead of its header on air", lane, found));
    else begin
      free_time = record_present - header_time[lane][found]
                  - real'(record_blocked - header_blocked[lane][found]) * LC_PERIOD;
      if (free_time > latest_early)
        latest_early = free_time;
      if (verbose)
        $display("bench: lane %0d early record of packet %0d, %.0f ns after the header, %.0f ns free (%0t)",
                 lane, found, record_present - header_time[lane][found], free_time, $realtime);
      if (free_time > EARLY_LIMIT + MERGE_CYCLES * LC_PERIOD)
        fail($sformatf("lane %0d early record of packet %0d presented %.0f ns after the header ended on air, lc_out free",
                       lane, found, free_time));
    end
  endfunction

  // A full record against its early record: the same decoded fields,
  // timestamp, LANE_GAIN and CORR_PEAK
  function automatic void check_after_early(input int lane, input int index,
                                            input logic [31:0] words [$], input bit cut);
    logic [31:0] header;
    if (old_format || !packet_early[lane][index])
      return;
    if (!early_seen[lane][index]) begin
      if (!packet_optional[lane][index] && !early_excused(lane, index))
        fail($sformatf("lane %0d packet %0d arrived without its early record", lane, index));
      return;
    end
    if (cut)
      return;
    header = words[0];
    if ((header[29:17] != early_header[lane][index][29:17]) || header[31:30] != early_header[lane][index][31:30])
      fail($sformatf("lane %0d packet %0d header %h differs from its early record %h",
                     lane, index, header, early_header[lane][index]));
    if (words[1] != early_stamp[lane][index])
      fail($sformatf("lane %0d packet %0d timestamp %h differs from its early record's %h",
                     lane, index, words[1], early_stamp[lane][index]));
    if (words[words.size() - 1][15:0] != early_trailer[lane][index][15:0])
      fail($sformatf("lane %0d packet %0d trailer %h differs in LANE_GAIN or CORR_PEAK from its early record's %h",
                     lane, index, words[words.size() - 1], early_trailer[lane][index]));
  endfunction

  // =========================================================================
  // Cut and aborted packets
  // =========================================================================
  // A cut packet is finished from its own buffer: every payload word is
  // the stored word, and the trailer is the stored one with CUT, where
  // CRC_OK may be cleared.
  function automatic void check_cut(input int lane, input int index, input logic [31:0] words [$]);
    int          first;
    int          genuine;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] trailer;

    first     = packet_first[lane][index];
    genuine   = 0;
    for (int word = 2; word < words.size() - 1; word++) begin
      {mask, data} = lane_words[lane][first + word];
      if (((words[word] ^ data) & mask) == 0)
        genuine++;
      else begin
        fail($sformatf("lane %0d cut packet %0d payload word %0d is %h where the stored %h is expected",
                       lane, index, word - 2, words[word], data));
        break;
      end
    end
    trailer = words[words.size() - 1];
    {mask, data} = lane_words[lane][first + words.size() - 1];
    mask[27] = 1'b0;
    mask[31] = 1'b0;
    if (!trailer[27] || ((trailer ^ data) & mask) != 0)
      fail($sformatf("lane %0d cut packet %0d trailer %h is not the stored %h with CUT",
                     lane, index, trailer, data));
    cut_genuine = genuine;
    cut_words   = words.size() - 3;
    cut_trailer = trailer;
    $display("bench: lane %0d cut packet %0d, %0d of %0d payload words as stored, trailer %h (%0t)",
             lane, index, genuine, words.size() - 3, trailer, $realtime);
  endfunction

  // The header matches but for LENGTH, the payload holds the first LENGTH
  // bytes of the expected packet
  function automatic bit prefix_matches(input int lane, input int index,
                                        input logic [31:0] words [$], input string what);
    int          first;
    int          length;
    int          full_length;
    logic [31:0] mask;
    logic [31:0] data;
    bit          good;

    good        = 1'b1;
    first       = packet_first[lane][index];
    {mask, data} = lane_words[lane][first];
    mask[31:30] = 2'b00;
    mask[10:0]  = '0;
    length      = int'(words[0][10:0]);
    full_length = int'(data[10:0]);
    if (((words[0] ^ data) & mask) != 0) begin
      fail($sformatf("lane %0d packet %s has header %h where %h is expected",
                     lane, what, words[0], data));
      good = 1'b0;
    end
    if (length == 0 || length >= full_length) begin
      fail($sformatf("lane %0d packet %s has LENGTH %0d of %0d", lane, what, length, full_length));
      good = 1'b0;
    end
    for (int word = 0; word < (length + 3) / 4 && word + 2 < words.size() - 1; word++) begin
      logic [31:0] byte_mask;
      {mask, data} = lane_words[lane][first + 2 + word];
      byte_mask = (length - 4 * word >= 4) ? 32'hffff_ffff : (32'h1 << (8 * (length % 4))) - 1;
      if (((words[2 + word] ^ data) & mask & byte_mask) != 0) begin
        fail($sformatf("lane %0d packet %s: payload word %0d is %h where %h is expected",
                       lane, what, word, words[2 + word], data));
        good = 1'b0;
        break;
      end
    end
    return good;
  endfunction

  // A commit in the payload ends the packet at once with ABORTED, CRC_OK 0
  // and the bytes stored so far
  function automatic void check_aborted(input int lane, input logic [31:0] words [$],
                                        input logic [31:0] age);
    logic [31:0] trailer;
    int          length;

    trailer = words[words.size() - 1];
    length  = int'(words[0][10:0]);
    void'(prefix_matches(lane, abort_index, words, "with a commit in its payload"));
    if (length < abort_low || length > abort_high)
      fail($sformatf("lane %0d packet with a commit in its payload has LENGTH %0d, the air gives %0d to %0d",
                     lane, length, abort_low, abort_high));
    if (!trailer[24] || trailer[31])
      fail($sformatf("lane %0d packet with a commit in its payload has trailer %h (ABORTED %b, CRC_OK %b)",
                     lane, trailer, trailer[24], trailer[31]));
    if (record_present > abort_deadline)
      fail($sformatf("lane %0d packet with a commit in its payload presented %.0f ns after the commit's deadline",
                     lane, record_present - abort_deadline));
    check_stamp(lane, abort_index, words[1]);
    check_trailer(lane, abort_index, trailer);
    check_age(lane, abort_index, words[1], age, "packet");
    check_after_early(lane, abort_index, words, 1'b0);
    $display("bench: lane %0d packet %0d received across the commit, LENGTH %0d, trailer %h (%0t)",
             lane, abort_index, length, trailer, $realtime);
    next_packet[lane] = abort_index + 1;
    abort_lane        = -1;
  endfunction

  // The packet's HEC is never checked, so it gives no early record, and
  // one that comes matches no expected packet
  function automatic void expect_header_abort(input int lane, input int index);
    abort_lane                = lane;
    abort_index               = index;
    abort_header              = 1'b1;
    packet_early[lane][index] = 1'b0;
  endfunction

  // A commit in the header ends the packet with HEC_OK 0, LENGTH 0,
  // ABORTED 1 and CRC_OK 0. The other header fields are not defined.
  function automatic void check_header_abort(input int lane, input logic [31:0] words [$],
                                             input logic [31:0] age);
    logic [31:0] header;
    logic [31:0] trailer;

    header  = words[0];
    trailer = words[words.size() - 1];
    if (header[28] || header[17] || header[10:0] != 0 || words.size() != 3)
      fail($sformatf("lane %0d packet with a commit in its header has header %h and %0d words",
                     lane, header, words.size() + 1));
    if (!trailer[24] || trailer[31])
      fail($sformatf("lane %0d packet with a commit in its header has trailer %h (ABORTED %b, CRC_OK %b)",
                     lane, trailer, trailer[24], trailer[31]));
    if (record_present > abort_deadline)
      fail($sformatf("lane %0d packet with a commit in its header presented %.0f ns after the commit's deadline",
                     lane, record_present - abort_deadline));
    check_stamp(lane, abort_index, words[1]);
    check_trailer(lane, abort_index, trailer);
    check_age(lane, abort_index, words[1], age, "packet");
    $display("bench: lane %0d packet %0d with a commit in its header, header %h, trailer %h (%0t)",
             lane, abort_index, header, trailer, $realtime);
    next_packet[lane] = abort_index + 1;
    abort_lane        = -1;
    abort_header      = 1'b0;
  endfunction

  // The header matches but for LENGTH, the payload holds the first LENGTH
  // bytes of the expected packet, and the CRC is not good
  function automatic void check_short(input int lane, input logic [31:0] words [$],
                                      input logic [31:0] age);
    int          first;
    int          length;
    int          full_length;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] trailer;

    first       = packet_first[lane][short_index];
    {mask, data} = lane_words[lane][first];
    mask[31:30] = 2'b00;
    mask[10:0]  = '0;
    length      = int'(words[0][10:0]);
    full_length = int'(data[10:0]);
    trailer     = words[words.size() - 1];
    if (((words[0] ^ data) & mask) != 0)
      fail($sformatf("lane %0d packet ended by disabling the lane has header %h where %h is expected",
                     lane, words[0], data));
    if (length == 0 || length >= full_length)
      fail($sformatf("lane %0d packet ended by disabling the lane has LENGTH %0d of %0d",
                     lane, length, full_length));
    for (int word = 0; word < (length + 3) / 4 && word + 2 < words.size() - 1; word++) begin
      logic [31:0] byte_mask;
      {mask, data} = lane_words[lane][first + 2 + word];
      byte_mask = (length - 4 * word >= 4) ? 32'hffff_ffff : (32'h1 << (8 * (length % 4))) - 1;
      if (((words[2 + word] ^ data) & mask & byte_mask) != 0)
        fail($sformatf("lane %0d packet ended by disabling the lane: payload word %0d is %h where %h is expected",
                       lane, word, words[2 + word], data));
    end
    {mask, data} = lane_words[lane][first + packet_length[lane][short_index] - 1];
    if (trailer[31] || trailer[30] != data[30])
      fail($sformatf("lane %0d packet ended by disabling the lane has trailer %h", lane, trailer));
    if (!old_format && !trailer[24])
      fail($sformatf("lane %0d packet ended by the commit that disables the lane has no ABORTED: %h",
                     lane, trailer));
    check_stamp(lane, short_index, words[1]);
    check_trailer(lane, short_index, trailer);
    check_age(lane, short_index, words[1], age, "packet");
    check_after_early(lane, short_index, words, 1'b0);
    if (verbose)
      $display("bench: lane %0d packet %0d ended by disabling the lane, LENGTH %0d of %0d (%0t)",
               lane, short_index, length, full_length, $realtime);
    next_packet[lane] = short_index + 1;
    short_lane        = -1;
  endfunction

  // The header matches with EDR set and LENGTH 0, and the trailer has
  // EDR_SYNC_ERR and no CRC bits
  function automatic void check_sync_error(input int lane, input logic [31:0] words [$],
                                           input logic [31:0] age);
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] trailer;

    {mask, data} = lane_words[lane][packet_first[lane][sync_error_index]];
    mask[31:29] = 3'b000;
    mask[10:0]  = '0;
    trailer     = words[words.size() - 1];
    if (((words[0] ^ data) & mask) != 0 || !words[0][29] || !words[0][28] || words[0][10:0] != 0)
      fail($sformatf("lane %0d packet with an EDR sync error has header %h for %h",
                     lane, words[0], data));
    if (!trailer[26] || trailer[31:30] != 2'b00 || trailer[25])
      fail($sformatf("lane %0d packet with an EDR sync error has trailer %h", lane, trailer));
    check_stamp(lane, sync_error_index, words[1]);
    check_trailer(lane, sync_error_index, trailer);
    check_age(lane, sync_error_index, words[1], age, "packet");
    check_after_early(lane, sync_error_index, words, 1'b0);
    if (verbose)
      $display("bench: lane %0d packet %0d with an EDR sync error, header %h, trailer %h (%0t)",
               lane, sync_error_index, words[0], trailer, $realtime);
    next_packet[lane] = sync_error_index + 1;
    sync_error_lane   = -1;
  endfunction

  function automatic void check_packet(input logic [31:0] words [$]);
    int          lane;
    int          found;
    bit          cut;
    int          index;
    bit          after_reset;
    logic [31:0] age;

    // The AGE word is taken out, so that the rest compares with the
    // expected words
    lane = int'(words[0][31:30]);
    age  = '0;
    if (!old_format) begin
      age = words[2];
      words.delete(2);
      if (words[0][16]) begin
        check_early(lane, words, age);
        return;
      end
    end

    after_reset = cut_allowed[lane];
    cut  = words[words.size() - 1][27];
    received_packets++;
    check_framing(words);

    if (expect_cut && !cut)
      fail($sformatf("lane %0d packet read across a family reset has no CUT", lane));
    if (cut && !expect_cut && !cut_allowed[lane])
      fail($sformatf("lane %0d packet has CUT set with no reset during its read", lane));
    if (cut)
      cut_packets++;
    expect_cut        = 1'b0;
    cut_allowed[lane] = 1'b0;

    if (lane == short_lane && !cut) begin
      check_short(lane, words, age);
      return;
    end
    if (lane == sync_error_lane && !cut) begin
      check_sync_error(lane, words, age);
      return;
    end
    if (lane == abort_lane && !cut) begin
      if (abort_header)
        check_header_abort(lane, words, age);
      else
        check_aborted(lane, words, age);
      return;
    end

    // A packet cut by a reset is compared by its header alone, since the
    // words after the reset are not defined.
    found = -1;
    for (index = next_packet[lane]; index < packet_first[lane].size(); index++) begin
      if (packet_sample[lane][index] <= now_sample
          && packet_matches(lane, index, words, cut)
          && (found < 0 || stamp_distance(lane, index, words[1]) < stamp_distance(lane, found, words[1])))
        found = index;
      if (!packet_optional[lane][index])
        break;
    end

    // Past a missing packet, the first later packet that matches in full
    if (found < 0)
      for (index = next_packet[lane]; index < packet_first[lane].size(); index++)
        if (packet_sample[lane][index] <= now_sample && packet_matches(lane, index, words, cut)) begin
          found = index;
          break;
        end

    // A packet that matches none is charged to the first expected packet
    // with the same header, else to the next one already on air, so that
    // one bad packet does not shift the rest of the lane.
    if (found < 0) begin
      for (index = next_packet[lane]; index < packet_first[lane].size(); index++)
        if (packet_sample[lane][index] <= now_sample && packet_matches(lane, index, words, 1'b1))
          break;
      if (index == packet_first[lane].size() && next_packet[lane] < packet_first[lane].size()
          && packet_sample[lane][next_packet[lane]] <= now_sample)
        index = next_packet[lane];
      if (index == packet_first[lane].size()) begin
        if (lenient_lanes[lane] && !words[words.size() - 1][31])
          tolerated_packets++;
        else
          fail($sformatf("lane %0d extra packet, header %h", lane, words[0]));
        return;
      end
      fail($sformatf("lane %0d wrong packet %0d, header %h: %s", lane, index, words[0],
                     first_difference(lane, index, words)));
      found = index;
    end

    for (index = next_packet[lane]; index < found; index++)
      if (!packet_optional[lane][index])
        fail($sformatf("lane %0d missing packet %0d (sync end at sample %0d)",
                       lane, index, packet_sample[lane][index]));
    next_packet[lane] = found + 1;
    if (verbose)
      $display("bench: lane %0d packet %0d, header %h, %0d words, trailer %h (%0t)", lane, found,
               words[0], words.size(), words[words.size() - 1], $realtime);
    check_after_early(lane, found, words, cut);
    if (cut)
      check_cut(lane, found, words);
    else begin
      check_stamp(lane, found, words[1]);
      check_trailer(lane, found, words[words.size() - 1]);
      check_age(lane, found, words[1], age, words[0][17] ? "ID record" : "packet");
      record_match(lane, found, words[1], after_reset);
      if (words[0][17]) begin
        real wait_time;
        wait_time = record_present - hit_time(lane, found, words[1]);
        if (wait_time > largest_id_wait)
          largest_id_wait = wait_time;
      end
    end
  endfunction

  function automatic void final_check();
    if (short_lane >= 0)
      fail($sformatf("lane %0d packet %0d was not ended after the lane was disabled",
                     short_lane, short_index));
    if (sync_error_lane >= 0)
      fail($sformatf("lane %0d packet %0d with an EDR sync error did not arrive",
                     sync_error_lane, sync_error_index));
    if (abort_lane >= 0)
      fail($sformatf("lane %0d packet %0d was not ended by the commit during it",
                     abort_lane, abort_index));
    for (int lane = 0; lane < LANES; lane++)
      for (int index = next_packet[lane]; index < packet_first[lane].size(); index++)
        if (!packet_optional[lane][index])
          fail($sformatf("lane %0d missing packet %0d (sync end at sample %0d)",
                         lane, index, packet_sample[lane][index]));
    if (in_packet)
      fail($sformatf("lc_out stopped inside a packet, %0d words short", words_left));
  endfunction

  // =========================================================================
  // Rate figure
  // =========================================================================
  // clk_rf cycles per lane sample, read from each lane's own sample count.
  // A record's AGE is 3 x (time - timestamp) + 5, where time is the lane's
  // sample count as the clk_lc side holds it when the record's header word
  // is taken (Lane Back End and Decoder, section 7.1), so the
  // timestamp and AGE of a record give the count at a clk_lc edge a fixed
  // number of cycles before the header word is presented. Each such reading
  // lies behind the lane's true count by the synchronizer's delay and the
  // rounding of the count, under 1.4 lane samples in all, and the same for
  // every record, so it does not depend on when sync detection fired. For
  // each lane the presentation times, in clk_rf cycles, are fitted against
  // the counts by least squares over every record since the lane's last
  // release, and the slope is the lane's rate. The largest rate over the
  // lanes is the figure.
  function automatic void count_reading(input int lane, input logic [31:0] stamp,
                                        input logic [31:0] age);
    logic [31:0] count;
    if (age == 32'hffff_ffff || age < 5)
      return;
    count = stamp + (age - 5) / 3;
    if (count_time[lane].size() == 0)
      count_origin[lane] = count;
    count_time[lane].push_back(record_present);
    count_value[lane].push_back(longint'(count - count_origin[lane]));
  endfunction

  function automatic real fitted_rate(input int lane, output real spread);
    int  n;
    real mean_c, mean_t, cov, var_c, c, rate, residual, low, high;
    n      = count_time[lane].size();
    spread = 0.0;
    if (n < 2)
      return -1.0;
    mean_c = 0.0;
    mean_t = 0.0;
    for (int i = 0; i < n; i++) begin
      c = real'(count_value[lane][i]);
      if (rate_perturb > 0)
        c = c * (1.0 - 1.0 / real'(rate_perturb));
      mean_c += c / real'(n);
      mean_t += count_time[lane][i] / rf_period / real'(n);
    end
    cov   = 0.0;
    var_c = 0.0;
    for (int i = 0; i < n; i++) begin
      c = real'(count_value[lane][i]);
      if (rate_perturb > 0)
        c = c * (1.0 - 1.0 / real'(rate_perturb));
      cov   += (c - mean_c) * (count_time[lane][i] / rf_period - mean_t);
      var_c += (c - mean_c) * (c - mean_c);
    end
    if (var_c <= 0.0)
      return -1.0;
    rate = cov / var_c;
    // Spread of the readings about the fitted line, in lane samples
    for (int i = 0; i < n; i++) begin
      c = real'(count_value[lane][i]);
      if (rate_perturb > 0)
        c = c * (1.0 - 1.0 / real'(rate_perturb));
      residual = (count_time[lane][i] / rf_period - mean_t) / rate - (c - mean_c);
      if (i == 0 || residual < low)
        low = residual;
      if (i == 0 || residual > high)
        high = residual;
    end
    spread = high - low;
    return rate;
  endfunction

  // The earlier figure, from the first and last matched packets' sync ends
  // and timestamps, printed beside the fit for comparison: sync detection
  // moves each end by a lane sample or two.
  function automatic real packet_rate(input int lane);
    logic [31:0] stamps;
    if (matched[lane] < 2)
      return -1.0;
    stamps = last_stamp[lane] - first_stamp[lane];
    if (stamps == 0)
      return -1.0;
    return 4.0 * real'(last_sample[lane] - first_sample[lane]) / real'(stamps);
  endfunction

  function automatic real slowest_rate(output int slowest_lane);
    real slowest;
    slowest      = -1.0;
    slowest_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      real rate, spread;
      rate = fitted_rate(lane, spread);
      if (rate < 0.0)
        continue;
      $display("bench: lane %0d rate %.5f clk_rf cycles per sample from %0d count readings over %0d samples, spread %.2f samples; first and last packets alone %.5f",
               lane, rate, count_time[lane].size(), count_value[lane][count_value[lane].size() - 1],
               spread, packet_rate(lane));
      if (rate > slowest) begin
        slowest      = rate;
        slowest_lane = lane;
      end
    end
    return slowest;
  endfunction

  function automatic void report();
    if (old_format)
      return;
    $display("bench: %0d early records, the latest %.0f ns after its header with lc_out free",
             early_records, latest_early);
    $display("bench: AGE of %0d records within %0d clk_lc cycles of the bench's measurement",
             aged_records, largest_age_error);
  endfunction

  // =========================================================================
  // Collection
  // =========================================================================
  initial lc_out_ready = 1'b0;

  // The port's values seen at an edge were set at the edge before, so a
  // header word first seen at this edge was presented one period earlier.
  initial begin
    forever begin
      @(posedge clk_lc);
      watch_headers();
      if (rst_lc_n === 1'b1 && !in_packet && lc_out_valid === 1'b1 && !header_pending) begin
        header_pending         = 1'b1;
        header_present         = $realtime - LC_PERIOD;
        header_present_blocked = blocked_cycles;
      end
      // Busy while a word waits or a record is under way, since the merge
      // moves at most one word in two cycles
      if (lc_out_valid === 1'b1 || in_packet)
        blocked_cycles++;

      if (rst_lc_n !== 1'b1) begin
        if (in_packet)
          dropped_partials++;
        in_packet      = 1'b0;
        header_pending = 1'b0;
        packet.delete();
      end
      else if (lc_out_valid === 1'b1 && lc_out_ready === 1'b1) begin
        packet.push_back(lc_out_data);
        if (!in_packet) begin
          in_packet      = 1'b1;
          words_left     = payload_words(lc_out_data) + (old_format ? 2 : 3);
          record_present = header_present;
          record_blocked = header_present_blocked;
          header_pending = 1'b0;
        end
        else if (words_left == 1) begin
          in_packet = 1'b0;
          blocked_cycles += RECORD_GAP;
          check_packet(packet);
          packet.delete();
        end
        else
          words_left--;
        if (in_packet && stall_lane >= 0 && int'(packet[0][31:30]) == stall_lane && !packet[0][16]
            && (stall_left >= 0 ? words_left == stall_left
                                : int'(packet[0][10:0]) > 4 * stall_words
                                  && packet.size() == stall_words + (old_format ? 2 : 3))) begin
          hold_ready_low = 1'b1;
          stalled        = 1'b1;
          stall_lane     = -1;
        end
      end
      #(OUTPUT_DELAY);
      lc_out_ready = !hold_ready_low && ($urandom_range(99) < ready_percent);
    end
  end

endmodule
