// Replays the Python model's vectors and the arithmetic cases through hfb_model_pkg
module hfb_model_pkg_check;
  import hfb_model_pkg::*;

  localparam int FILTER_VECTORS = 4000;
  localparam int ROUND_VECTORS = 4000;
  localparam int SIGN_VECTORS = 64;
  localparam int CORRELATION_VECTORS = 2000;
  localparam int LMS_VECTORS = 4000;
  localparam int VALID_VECTORS = 384;
  localparam int ENTRY_VECTORS = 500;
  localparam int SATURATION_VECTORS = 4000;
  localparam int OVERRANGE_VECTORS = 2000;
  localparam int BLOCKS = 8;
  localparam int BLOCK_CHECKS = 8;
  localparam int CALIBRATION_WINDOWS = 3;
  localparam int CALIBRATION_CLOCKS = CALIBRATION_WINDOWS * 4096;
  localparam int MAX_CASES = 64;
  localparam int MAX_REGISTERS = 4096;
  localparam int MAX_TAPS = 1024;
  localparam int MAX_CLOCKS = 8192;

  localparam logic [9:0] WINDOW = 10'h011;
  localparam logic [9:0] ALIGN = 10'h012;
  localparam logic [9:0] OUTPUT_SHIFT = 10'h013;
  localparam logic [9:0] CAL_STATE = 10'h014;
  localparam logic [9:0] TAP_SELECT = 10'h020;
  localparam logic [9:0] TAP_DATA_LOW = 10'h021;
  localparam logic [9:0] TAP_DATA_HIGH = 10'h022;
  localparam logic [9:0] TAP_COMMAND = 10'h023;

  string vectors;
  string cases;
  string expected_file;
  bit saturation_flags;
  int failures;
  int checks;

  logic [911:0] filter_vectors [FILTER_VECTORS + 1];
  logic [55:0] round_vectors [ROUND_VECTORS + 1];
  logic [27:0] sign_vectors [SIGN_VECTORS + 1];
  logic [79:0] correlation_vectors [CORRELATION_VECTORS + 1];
  logic [111:0] lms_vectors [LMS_VECTORS + 1];
  logic [19:0] valid_vectors [VALID_VECTORS + 1];
  logic [335:0] entry_vectors [ENTRY_VECTORS + 1];
  logic [47:0] block_band [BLOCKS * 256 + 1];
  logic [31:0] block_output [BLOCKS * 256 + 1];
  logic [59:0] block_checks [BLOCKS * BLOCK_CHECKS + 1];
  logic [43:0] saturation_vectors [SATURATION_VECTORS + 1];
  logic [79:0] overrange_vectors [OVERRANGE_VECTORS + 1];

  logic [111:0] case_table [MAX_CASES];
  logic [47:0] register_records [MAX_REGISTERS];
  logic [79:0] tap_records [MAX_TAPS];
  logic [195:0] word_records [MAX_CLOCKS];
  logic [35:0] expected_records [MAX_CLOCKS];

  logic [87:0] calibration_settings [2];
  logic [79:0] calibration_memory [17];
  logic [195:0] calibration_words [CALIBRATION_CLOCKS + 1];
  logic [35:0] calibration_expected [CALIBRATION_CLOCKS + 1];
  logic [471:0] calibration_windows [CALIBRATION_WINDOWS + 1];

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endtask

  task automatic expect_end(input string name, input bit complete);
    if (!complete) fail($sformatf("%s is short or has no end record", name));
  endtask

  // Function vectors

  task automatic check_filter();
    logic [47:0] words [4][3];
    logic signed [15:0] taps [4][4];
    logic [911:0] vector;
    logic signed [27:0] total;
    logic signed [15:0] rounded;
    int position;
    int tap_count;
    int window;
    logic [7:0] align;
    int shift;
    for (int index = 0; index < FILTER_VECTORS; index++) begin
      vector = filter_vectors[index];
      position = 912;
      for (int band = 0; band < 4; band++) begin
        for (int age = 0; age < 3; age++) begin
          position -= 48;
          words[band][age] = vector[position +: 48];
        end
      end
      for (int band = 0; band < 4; band++) begin
        for (int tap = 0; tap < 4; tap++) begin
          position -= 16;
          taps[band][tap] = vector[position +: 16];
        end
      end
      tap_count = int'(vector[position - 8 +: 8]);
      window = int'(vector[position - 16 +: 8]);
      align = vector[position - 24 +: 8];
      shift = int'(vector[position - 32 +: 8]);
      total = filter_sum(words, taps, tap_count, window, align);
      rounded = round_saturate(total, shift);
      checks++;
      if (32'(total) != vector[position - 64 +: 32] || rounded != vector[position - 80 +: 16])
        fail($sformatf("filter vector %0d: sum %0d sample %0d, expected %h %h", index, total,
                       rounded, vector[position - 64 +: 32], vector[position - 80 +: 16]));
    end
    expect_end("filter.hex", &filter_vectors[FILTER_VECTORS]);
  endtask

  task automatic check_scalars();
    logic signed [15:0] sample;
    logic signed [39:0] term;
    logic [63:0] entry;
    logic signed [39:0] correlations [4];
    int sign;
    bit valids [3];
    for (int index = 0; index < ROUND_VECTORS; index++) begin
      sample = round_saturate(round_vectors[index][51:24], int'(round_vectors[index][23:16]));
      checks++;
      if (sample != round_vectors[index][15:0])
        fail($sformatf("round vector %0d: %h", index, round_vectors[index]));
    end
    expect_end("round.hex", &round_vectors[ROUND_VECTORS]);

    for (int index = 0; index < SIGN_VECTORS; index++) begin
      sign = shift_sign(sign_vectors[index][24], int'(sign_vectors[index][23:8]));
      checks++;
      if (sign != int'($signed(sign_vectors[index][7:0])))
        fail($sformatf("sign vector %0d: %h gave %0d", index, sign_vectors[index], sign));
    end
    expect_end("sign.hex", &sign_vectors[SIGN_VECTORS]);

    for (int index = 0; index < CORRELATION_VECTORS; index++) begin
      term = correlation_term(correlation_vectors[index][79:64], correlation_vectors[index][59:48],
                              int'($signed(correlation_vectors[index][47:40])));
      checks++;
      if (term != correlation_vectors[index][39:0])
        fail($sformatf("correlation vector %0d: %h gave %h", index, correlation_vectors[index], term));
    end
    expect_end("correlation.hex", &correlation_vectors[CORRELATION_VECTORS]);

    for (int index = 0; index < LMS_VECTORS; index++) begin
      sample = lms_step(lms_vectors[index][111:96], lms_vectors[index][95:56],
                        lms_vectors[index][55:48], lms_vectors[index][47:16]);
      checks++;
      if (sample != lms_vectors[index][15:0])
        fail($sformatf("lms vector %0d: %h gave %h", index, lms_vectors[index], sample));
    end
    expect_end("lms.hex", &lms_vectors[LMS_VECTORS]);

    for (int index = 0; index < VALID_VECTORS; index++) begin
      for (int age = 0; age < 3; age++) valids[age] = valid_vectors[index][16 + age];
      checks++;
      if (window_valid(valids, int'(valid_vectors[index][15:12]), int'(valid_vectors[index][11:8]),
                       int'(valid_vectors[index][7:4])) != valid_vectors[index][0])
        fail($sformatf("valid vector %0d: %h", index, valid_vectors[index]));
    end
    expect_end("valid.hex", &valid_vectors[VALID_VECTORS]);

    for (int index = 0; index < ENTRY_VECTORS; index++) begin
      for (int tap = 0; tap < 4; tap++) correlations[tap] = entry_vectors[index][232 - 40 * tap +: 40];
      entry = lms_entry(entry_vectors[index][335:272], correlations, int'(entry_vectors[index][111:104]),
                        entry_vectors[index][103:96], entry_vectors[index][95:64]);
      checks++;
      if (entry != entry_vectors[index][63:0])
        fail($sformatf("entry vector %0d: gave %h, expected %h", index, entry, entry_vectors[index][63:0]));
    end
    expect_end("entry.hex", &entry_vectors[ENTRY_VECTORS]);
  endtask

  task automatic check_blocks();
    logic [47:0] band_block [256];
    logic [31:0] output_block [256];
    logic [59:0] vector;
    logic signed [39:0] total;
    for (int block = 0; block < BLOCKS; block++) begin
      for (int address = 0; address < 256; address++) begin
        band_block[address] = block_band[256 * block + address];
        output_block[address] = block_output[256 * block + address];
      end
      for (int check = 0; check < BLOCK_CHECKS; check++) begin
        vector = block_checks[BLOCK_CHECKS * block + check];
        total = block_correlation(band_block, output_block, int'(vector[59:56]), int'(vector[55:52]),
                                  int'(vector[51:48]), int'(vector[47:44]), vector[40]);
        checks++;
        if (total != vector[39:0])
          fail($sformatf("block %0d check %0d: gave %h, expected %h", block, check, total, vector[39:0]));
      end
    end
    expect_end("block_band.hex", &block_band[BLOCKS * 256]);
    expect_end("block_output.hex", &block_output[BLOCKS * 256]);
    expect_end("block_check.hex", &block_checks[BLOCKS * BLOCK_CHECKS]);
  endtask

  task automatic check_overrange();
    logic [79:0] vector;
    logic [31:0] register;
    bit clipped;
    for (int index = 0; index < SATURATION_VECTORS; index++) begin
      clipped = saturated(saturation_vectors[index][39:12], int'(saturation_vectors[index][11:4]));
      checks++;
      if (clipped != saturation_vectors[index][0])
        fail($sformatf("saturation vector %0d: %0d, expected %h", index, clipped, saturation_vectors[index]));
    end
    expect_end("saturation.hex", &saturation_vectors[SATURATION_VECTORS]);
    for (int index = 0; index < OVERRANGE_VECTORS; index++) begin
      vector = overrange_vectors[index];
      register = overrange_step(vector[79:48], vector[45:44], vector[41:40], vector[36], vector[32]);
      checks++;
      if (register != vector[31:0])
        fail($sformatf("overrange vector %0d: %h, expected %h", index, register, vector[31:0]));
    end
    expect_end("overrange.hex", &overrange_vectors[OVERRANGE_VECTORS]);
  endtask

  // Arithmetic cases

  task automatic check_cases();
    logic [63:0] memory [int];
    logic signed [15:0] taps [2][4][4];
    logic [47:0] words [4][3];
    logic [111:0] entry;
    logic [31:0] tdata;
    logic [1:0] clipped;
    logic [7:0] align;
    logic [31:0] select;
    logic [31:0] data_low;
    logic [31:0] data_high;
    bit valids [3];
    bit valid;
    int window;
    int shift;
    int state;
    int case_count;
    int clock_count;
    int first;
    int clock;
    int key;
    case_count = 0;
    clock_count = 0;
    for (int number = 0; number < MAX_CASES && case_table[number] !== '1; number++) begin
      entry = case_table[number];
      window = 0;
      align = '0;
      shift = 0;
      state = 0;
      for (int index = int'(entry[95:80]); index < int'(entry[95:80]) + int'(entry[79:64]); index++) begin
        case (register_records[index][41:32])
          WINDOW: window = int'(register_records[index][1:0]);
          ALIGN: align = register_records[index][7:0];
          OUTPUT_SHIFT: shift = int'(register_records[index][3:0]);
          CAL_STATE: state = int'(register_records[index][6:0]);
          TAP_SELECT: select = register_records[index][31:0];
          TAP_DATA_LOW: data_low = register_records[index][31:0];
          TAP_DATA_HIGH: data_high = register_records[index][31:0];
          TAP_COMMAND: begin
            if (register_records[index][1:0] == 2'd2)
              memory[int'({select[11:10], select[8], select[6:0]})] = {data_high, data_low};
          end
          default: ;
        endcase
      end
      for (int index = int'(entry[63:48]); index < int'(entry[63:48]) + int'(entry[47:32]); index++) begin
        key = int'({tap_records[index][77:76], tap_records[index][72], tap_records[index][70:64]});
        checks++;
        if (!memory.exists(key) || memory[key] != tap_records[index][63:0])
          fail($sformatf("case %0d: tap record %0d differs from the register writes", number, index));
      end
      for (int phase = 0; phase < 2; phase++) begin
        for (int band = 0; band < 4; band++) begin
          key = (band << 8) | (phase << 7) | state;
          for (int tap = 0; tap < 4; tap++)
            taps[phase][band][tap] = memory.exists(key) ? memory[key][16 * tap +: 16] : 16'd0;
        end
      end
      first = int'(entry[31:16]);
      for (int offset = 0; offset < int'(entry[15:0]); offset++) begin
        clock = first + offset;
        valid = 1'b1;
        for (int band = 0; band < 4; band++) begin
          for (int age = 0; age < 3; age++) begin
            valids[age] = offset >= age && word_records[clock - age][192 + band];
            words[band][age] = valids[age] ? word_records[clock - age][48 * band +: 48] : 48'd0;
          end
          valid = valid & window_valid(valids, MODEL_TAPS, window, int'(align[2 * band +: 2]));
        end
        tdata = output_tdata(words, taps, MODEL_TAPS, window, align, shift);
        checks++;
        if (tdata != expected_records[clock][31:0] || valid != expected_records[clock][32])
          fail($sformatf("case %0d clock record %0d: %b %h, expected %h", number, clock, valid, tdata,
                         expected_records[clock]));
        if (saturation_flags) begin
          clipped = output_saturation(words, taps, MODEL_TAPS, window, align, shift);
          checks++;
          if (clipped != expected_records[clock][34:33])
            fail($sformatf("case %0d clock record %0d: saturation %b, expected %b", number, clock, clipped,
                           expected_records[clock][34:33]));
        end
      end
      case_count++;
      clock_count += int'(entry[15:0]);
    end
    if (case_count == 0) fail("no arithmetic cases read");
    $display("arithmetic cases %0d clocks %0d", case_count, clock_count);
  endtask

  // Calibration schedule

  task automatic check_calibration();
    logic [63:0] memory [int];
    logic signed [15:0] taps [2][4][4];
    logic [47:0] words [4][3];
    logic [47:0] filtered [CALIBRATION_CLOCKS][4];
    logic [31:0] outputs [CALIBRATION_CLOCKS];
    logic [47:0] band_block [256];
    logic [31:0] output_block [256];
    logic signed [39:0] correlations [2][4];
    logic [63:0] written [2];
    logic [471:0] record;
    logic [87:0] settings;
    bit valids [3];
    bit valid;
    int window;
    logic [7:0] align;
    int shift;
    logic [3:0] quarter_bits;
    int blocks;
    logic [7:0] step;
    logic [31:0] threshold;
    int state;
    int first;
    int window_index;
    int window_band;
    int key;
    settings = calibration_settings[0];
    window = int'(settings[87:80]);
    align = settings[79:72];
    shift = int'(settings[71:64]);
    quarter_bits = settings[59:56];
    blocks = int'(settings[55:48]);
    blocks = blocks < 1 ? 1 : blocks > 14 ? 14 : blocks;
    step = settings[47:40];
    threshold = settings[39:8];
    state = int'(settings[7:0]);
    for (int index = 0; index < 16; index++) begin
      key = int'({calibration_memory[index][77:76], calibration_memory[index][72],
                  calibration_memory[index][70:64]});
      memory[key] = calibration_memory[index][63:0];
    end
    expect_end("calibration_memory.hex", &calibration_memory[16]);
    for (int phase = 0; phase < 2; phase++) begin
      for (int band = 0; band < 4; band++) begin
        key = (band << 8) | (phase << 7) | state;
        for (int tap = 0; tap < 4; tap++) taps[phase][band][tap] = memory[key][16 * tap +: 16];
      end
    end

    first = 0;
    window_index = 0;
    for (int clock = 0; clock < CALIBRATION_CLOCKS; clock++) begin
      valid = 1'b1;
      for (int band = 0; band < 4; band++) begin
        filtered[clock][band] = calibration_words[clock][192 + band] ?
                                calibration_words[clock][48 * band +: 48] : 48'd0;
        for (int age = 0; age < 3; age++) begin
          valids[age] = clock >= age && calibration_words[clock - age][192 + band];
          words[band][age] = clock >= age ? filtered[clock - age][band] : 48'd0;
        end
        valid = valid & window_valid(valids, MODEL_TAPS, window, int'(align[2 * band +: 2]));
      end
      outputs[clock] = output_tdata(words, taps, MODEL_TAPS, window, align, shift);
      checks++;
      if (outputs[clock] != calibration_expected[clock][31:0] || valid != calibration_expected[clock][32])
        fail($sformatf("calibration clock %0d: %b %h, expected %h", clock, valid, outputs[clock],
                       calibration_expected[clock]));

      // Write-back at offset 24 of block N + 1
      if (clock == first + (blocks + 1) * 256 + 24) begin
        window_band = window_index % 4;
        for (int phase = 0; phase < 2; phase++)
          for (int tap = 0; tap < 4; tap++) correlations[phase][tap] = '0;
        for (int block = 0; block < blocks; block++) begin
          for (int address = 0; address < 256; address++) begin
            band_block[address] = filtered[first + 256 * block + address][window_band];
            output_block[address] = outputs[first + 256 * block + address];
          end
          for (int phase = 0; phase < 2; phase++)
            for (int tap = 0; tap < MODEL_TAPS; tap++)
              correlations[phase][tap] += block_correlation(band_block, output_block, phase, tap, window,
                                                            int'(align[2 * window_band +: 2]), quarter_bits[window_band]);
        end
        record = calibration_windows[window_index];
        for (int phase = 0; phase < 2; phase++) begin
          key = (window_band << 8) | (phase << 7) | state;
          written[phase] = lms_entry(memory[key], correlations[phase], MODEL_TAPS, step, threshold);
          memory[key] = written[phase];
          for (int tap = 0; tap < MODEL_TAPS; tap++) begin
            checks++;
            if (correlations[phase][tap] != record[408 - 40 * (4 * phase + tap) +: 40])
              fail($sformatf("window %0d phase %0d tap %0d: correlation %0d", window_index, phase, tap,
                             correlations[phase][tap]));
          end
        end
        checks++;
        if (int'(record[471:468]) != window_band || int'(record[467:448]) != first ||
            written[0] != record[127:64] || written[1] != record[63:0])
          fail($sformatf("window %0d: entries %h %h, expected %h", window_index, written[0], written[1],
                         record[127:0]));
      end

      // Shadow taps become active with the next window
      if (clock == first + 4095) begin
        window_band = window_index % 4;
        for (int phase = 0; phase < 2; phase++)
          for (int tap = 0; tap < 4; tap++) taps[phase][window_band][tap] = written[phase][16 * tap +: 16];
        first += 4096;
        window_index++;
      end
    end
    expect_end("calibration_words.hex", &calibration_words[CALIBRATION_CLOCKS]);
    expect_end("calibration_expected.hex", &calibration_expected[CALIBRATION_CLOCKS]);
    expect_end("calibration_windows.hex", &calibration_windows[CALIBRATION_WINDOWS]);
    $display("calibration windows %0d clocks %0d", window_index, CALIBRATION_CLOCKS);
  endtask

  initial begin
    failures = 0;
    checks = 0;
    if (!$value$plusargs("vectors=%s", vectors)) fail("+vectors= not given");
    if (!$value$plusargs("cases=%s", cases)) fail("+cases= not given");
    if (!$value$plusargs("expected=%s", expected_file)) fail("+expected= not given");
    saturation_flags = $test$plusargs("saturation");
    if (failures == 0) begin
      $readmemh({vectors, "/filter.hex"}, filter_vectors);
      $readmemh({vectors, "/round.hex"}, round_vectors);
      $readmemh({vectors, "/sign.hex"}, sign_vectors);
      $readmemh({vectors, "/correlation.hex"}, correlation_vectors);
      $readmemh({vectors, "/lms.hex"}, lms_vectors);
      $readmemh({vectors, "/valid.hex"}, valid_vectors);
      $readmemh({vectors, "/entry.hex"}, entry_vectors);
      $readmemh({vectors, "/block_band.hex"}, block_band);
      $readmemh({vectors, "/block_output.hex"}, block_output);
      $readmemh({vectors, "/block_check.hex"}, block_checks);
      $readmemh({vectors, "/calibration_settings.hex"}, calibration_settings);
      $readmemh({vectors, "/calibration_memory.hex"}, calibration_memory);
      $readmemh({vectors, "/calibration_words.hex"}, calibration_words);
      $readmemh({vectors, "/calibration_expected.hex"}, calibration_expected);
      $readmemh({vectors, "/calibration_windows.hex"}, calibration_windows);
      $readmemh({vectors, "/saturation.hex"}, saturation_vectors);
      $readmemh({vectors, "/overrange.hex"}, overrange_vectors);
      for (int index = 0; index < MAX_CASES; index++) case_table[index] = '1;
      $readmemh({cases, "/cases.hex"}, case_table);
      $readmemh({cases, "/registers.hex"}, register_records);
      $readmemh({cases, "/taps.hex"}, tap_records);
      $readmemh({cases, "/words.hex"}, word_records);
      $readmemh(expected_file, expected_records);
      check_filter();
      check_scalars();
      check_blocks();
      check_overrange();
      check_cases();
      check_calibration();
    end
    if (failures == 0) $display("PASS hfb_model_pkg: %0d checks", checks);
    else $display("FAIL hfb_model_pkg: %0d of %0d checks failed", failures, checks);
    if (failures != 0) $fatal(1, "hfb_model_pkg check failed");
    $finish;
  end

endmodule
