// Frame builders, reference parser and scoreboard records of the top-level testbench.
package ulrx_tb_pkg;

  import ulrx_pkg::*;

  // DELIMITER
  function automatic logic [7:0] delimiter_crc(logic [15:0] bits);
    logic [7:0] state;
    logic [7:0] field;
    logic feedback;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = state[7] ^ bits[i];
      state = {state[6:0], 1'b0};
      if (feedback) begin
        state = state ^ 8'h07;
      end
    end
    for (int i = 0; i < 8; i++) begin
      field[i] = ~state[7 - i];
    end
    return field;
  endfunction

  function automatic logic [31:0] make_delimiter(int length, bit eof);
    logic [13:0] size;
    logic [15:0] low;
    size = length[13:0];
    low = {size[11:0], size[13:12], 1'b0, eof};
    return {DELIMITER_SIGNATURE, delimiter_crc(low), low};
  endfunction

  function automatic int delimiter_length(logic [31:0] word);
    return int'({word[3:2], word[15:4]});
  endfunction

  function automatic bit delimiter_good(logic [31:0] word);
    int length;
    length = delimiter_length(word);
    return word[31:24] == DELIMITER_SIGNATURE && word[23:16] == delimiter_crc(word[15:0])
           && (length == 0 || (length >= MPDU_MIN_BYTES && length <= MPDU_MAX_BYTES));
  endfunction

  // FCS
  function automatic logic [31:0] crc32_byte(logic [31:0] state, logic [7:0] value);
    state = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? (state >> 1) ^ 32'hEDB88320 : state >> 1;
    end
    return state;
  endfunction

  // MPDU RECORD
  class Mpdu;
    int bytes;
    byte unsigned data[$];
    bit fcs_ok;
    bit truncated;
    bit qos;
    bit bsr;
    logic [3:0] tid;
    logic [11:0] sequence_number;
    logic [5:0] type_subtype;
    logic [27:0] bsr_entry;  // zero when the MPDU writes no BSR entry
    longint open_cycle;      // cycle of its delimiter
    longint close_cycle;     // cycle of the word that closed it
    longint desc_cycle;      // cycle of its final descriptor, -1 before

    function new();
      desc_cycle = -1;
    endfunction

    function logic [7:0] at(int index);
      return index < bytes ? data[index] : 8'h00;
    endfunction

    // A field that ends past the last byte received reads as zero.
    function bit whole(int offset, int size);
      return offset + size <= bytes;
    endfunction

    function void parse();
      logic [15:0] frame_control;
      logic [15:0] sequence_control;
      logic [15:0] qos_control;
      logic [31:0] ht_control;
      bit addr4;
      bit htc;
      int qos_position;
      int htc_position;
      frame_control = whole(0, 2) ? {at(1), at(0)} : 16'h0;
      sequence_control = whole(22, 2) ? {at(23), at(22)} : 16'h0;
      addr4 = frame_control[8] & frame_control[9];
      qos = frame_control[3:2] == 2'd2 && frame_control[7];
      qos_position = addr4 ? 30 : 24;
      qos_control = (qos && whole(qos_position, 2)) ? {at(qos_position + 1), at(qos_position)} : 16'h0;
      htc = frame_control[15] && (qos || frame_control[3:2] == 2'd0);
      htc_position = 24 + (addr4 ? 6 : 0) + (qos ? 2 : 0);
      ht_control = (htc && whole(htc_position, 4))
                   ? {at(htc_position + 3), at(htc_position + 2), at(htc_position + 1), at(htc_position)} : 32'h0;
      bsr = htc && ht_control[1:0] == 2'd3 && ht_control[5:2] == 4'd3;
      tid = qos_control[3:0];
      sequence_number = sequence_control[15:4];
      type_subtype = {frame_control[3:2], frame_control[7:4]};
      bsr_entry = (bsr && fcs_ok && !truncated) ? {1'b1, frame_control[12], ht_control[31:6]} : 28'h0;
    endfunction

    function int lines();
      return (bytes + 15) / 16;
    endfunction
  endclass

  // A final descriptor kept back until its place in the user's MPDUs is known
  class HeldFinal;
    logic [63:0]  descriptor;
    logic [127:0] lines [$];
  endclass

  // REFERENCE PARSER
  // One per user. Every PSDU starts from the delimiter state, so the context that
  // carries it needs no state of its own in the model.
  class UserParser;
    bit open;
    bit hunting;
    bit in_mpdu;
    int length;
    int words_left;
    logic [31:0] crc;
    Mpdu current;
    Mpdu done[$];
    int delimiter_errors;
    bit empty_close;   // a PSDU closed right after a delimiter
    bit last_hunting;  // the last PSDU closed in a hunt

    function void reset();
      open = 0;
      hunting = 0;
      in_mpdu = 0;
      done.delete();
      delimiter_errors = 0;
      empty_close = 0;
      last_hunting = 0;
    endfunction

    function void finish(longint cycle);
      current.close_cycle = cycle;
      current.parse();
      done.push_back(current);
      in_mpdu = 0;
    endfunction

    function void close(longint cycle);
      last_hunting = hunting;
      if (in_mpdu) begin
        if (current.bytes == 0) begin
          empty_close = 1;
        end
        current.truncated = 1;
        current.fcs_ok = 0;
        finish(cycle);
      end
      open = 0;
      hunting = 0;
    endfunction

    function void word(logic [31:0] value, bit first, bit last, longint cycle);
      if (first) begin
        if (open) begin
          close(cycle);
        end
        open = 1;
        hunting = 0;
        in_mpdu = 0;
      end
      if (open) begin
        if (in_mpdu) begin
          for (int i = 0; i < 4; i++) begin
            if (current.bytes < length) begin
              current.data.push_back(value[8 * i +: 8]);
              current.bytes++;
              crc = crc32_byte(crc, value[8 * i +: 8]);
            end
          end
          words_left--;
          if (words_left == 0) begin
            current.fcs_ok = crc == FCS_RESIDUE;
            current.truncated = 0;
            finish(cycle);
          end
        end else if (delimiter_good(value)) begin
          hunting = 0;
          if (delimiter_length(value) != 0) begin
            in_mpdu = 1;
            length = delimiter_length(value);
            words_left = (length + 3) / 4;
            current = new();
            current.open_cycle = cycle;
            crc = 32'hFFFFFFFF;
          end
        end else if (!hunting) begin
          delimiter_errors++;
          hunting = 1;
        end
        if (last) begin
          close(cycle);
        end
      end
    endfunction
  endclass

  // STIMULUS
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [31:0] bad_delimiter();
    logic [31:0] word;
    logic [15:0] low;
    int length;
    case ($urandom % 3)
      0: begin
        word = $urandom;
        if (word[31:24] == DELIMITER_SIGNATURE) begin
          word[31:24] = ~DELIMITER_SIGNATURE;
        end
      end
      1: begin
        word = make_delimiter(random_range(MPDU_MIN_BYTES, 2000), 1'($urandom));
        word[23:16] = word[23:16] ^ 8'(random_range(1, 255));
      end
      default: begin
        length = chance(50) ? random_range(1, MPDU_MIN_BYTES - 1) : random_range(MPDU_MAX_BYTES + 1, 16383);
        low = {length[11:0], length[13:12], 1'b0, 1'($urandom)};
        word = {DELIMITER_SIGNATURE, delimiter_crc(low), low};
      end
    endcase
    return word;
  endfunction

  // A frame of the given length whose header is cut short when the length
  // leaves no room for it. Every byte but the control fields is random.
  function automatic void header_frame(ref byte unsigned body[$], input logic [15:0] frame_control,
                                       input logic [11:0] number, input logic [15:0] qos_control, input int length);
    logic [31:0] crc;
    body.delete();
    body.push_back(frame_control[7:0]);
    body.push_back(frame_control[15:8]);
    for (int i = 0; i < 20; i++) begin
      body.push_back(8'($urandom));
    end
    body.push_back({number[3:0], 4'd0});
    body.push_back(number[11:4]);
    if (frame_control[8] && frame_control[9]) begin
      for (int i = 0; i < 6; i++) begin
        body.push_back(8'($urandom));
      end
    end
    if (frame_control[3:2] == 2'd2 && frame_control[7]) begin
      body.push_back(qos_control[7:0]);
      body.push_back(qos_control[15:8]);
    end
    while (body.size() > length - 4) begin
      void'(body.pop_back());
    end
    while (body.size() < length - 4) begin
      body.push_back(8'($urandom));
    end
    crc = 32'hFFFFFFFF;
    foreach (body[i]) begin
      crc = crc32_byte(crc, body[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) begin
      body.push_back(crc[8 * i +: 8]);
    end
  endfunction

  // PSDU words of one user, shaped by the run's settings.
  class Traffic;
    int mpdus_min;
    int mpdus_max;
    int length_min;
    int length_max;
    int pct_padding;
    int pct_garbage;     // bad delimiters before a subframe
    int pct_corrupt;     // a subframe whose delimiter is bad
    int pct_bad_fcs;
    int pct_truncate;    // last word inside an MPDU
    int pct_cut;         // left open for the next first
    int pct_qos;
    int pct_management;
    int pct_control;
    int pct_htc;
    int pct_bsr;
    int pct_addr4;
    bit sequence_jumps;
    int sequence_step;
    logic [11:0] next_numbers [USERS][16];
    logic [15:0] tids [USERS];
    bit hunting [USERS];  // the user's last PSDU ended in a hunt

    function new();
      defaults();
      for (int u = 0; u < USERS; u++) begin
        tids[u] = '0;
        hunting[u] = 0;
        for (int t = 0; t < 16; t++) begin
          next_numbers[u][t] = 12'($urandom);
        end
      end
    endfunction

    function void defaults();
      mpdus_min = 1;
      mpdus_max = 4;
      length_min = MPDU_MIN_BYTES;
      length_max = 2000;
      pct_padding = 0;
      pct_garbage = 0;
      pct_corrupt = 0;
      pct_bad_fcs = 0;
      pct_truncate = 0;
      pct_cut = 0;
      pct_qos = 100;
      pct_management = 0;
      pct_control = 0;
      pct_htc = 0;
      pct_bsr = 0;
      pct_addr4 = 0;
      sequence_jumps = 0;
      sequence_step = 1;
    endfunction

    function logic [11:0] next_sequence_number(int user, int tid);
      logic [11:0] number;
      int step;
      int draw;
      if (!sequence_jumps) begin
        number = next_numbers[user][tid];
        next_numbers[user][tid] = number + 12'(sequence_step);
        return number;
      end
      draw = int'($urandom % 100);
      if (draw < 45) begin
        step = 1;
      end else if (draw < 60) begin
        step = random_range(2, 40);
      end else if (draw < 70) begin
        step = random_range(1024, 2047);
      end else if (draw < 80) begin
        step = random_range(41, 1023);
      end else if (draw < 88) begin
        step = random_range(1, 4095);
      end else begin
        // an old number leaves the window where it is
        return next_numbers[user][tid] - 12'(random_range(1024, 3000));
      end
      number = next_numbers[user][tid] + 12'(step);
      next_numbers[user][tid] = number;
      return number;
    endfunction

    function int pick_tid(int user);
      int tid;
      if (tids[user] == 0) begin
        return int'($urandom % 8);
      end
      do begin
        tid = int'($urandom % 16);
      end while (!tids[user][tid]);
      return tid;
    endfunction

    function void mpdu(ref byte unsigned body[$], input int user, input int length, input bit bad_fcs);
      logic [15:0] frame_control;
      logic [15:0] qos_control;
      logic [31:0] ht_control;
      logic [31:0] crc;
      logic [11:0] number;
      bit qos;
      bit htc;
      int draw;
      int tid;
      int position;
      draw = int'($urandom % 100);
      if (draw < pct_qos) begin
        frame_control = chance(90) ? 16'h0088 : 16'h00C8;
      end else if (draw < pct_qos + pct_management) begin
        frame_control = 16'h00D0;
      end else if (draw < pct_qos + pct_management + pct_control) begin
        frame_control = 16'h0084;
      end else begin
        frame_control = 16'h0008;
      end
      if (frame_control[3:2] == 2'd2 && chance(pct_addr4)) begin
        frame_control[9:8] = 2'b11;
      end else if (frame_control[3:2] == 2'd2) begin
        frame_control[8] = 1'($urandom);
      end
      frame_control[12] = 1'($urandom);
      qos = frame_control[3:2] == 2'd2 && frame_control[7];
      if (chance(pct_htc)) begin
        frame_control[15] = 1'b1;
      end
      htc = frame_control[15] && (qos || frame_control[3:2] == 2'd0);
      tid = pick_tid(user);
      number = next_sequence_number(user, tid);
      qos_control = {8'($urandom), 3'($urandom), 1'b0, 4'(tid)};
      if (chance(pct_bsr)) begin
        ht_control = {26'($urandom), 4'd3, 2'd3};
      end else begin
        ht_control = $urandom;
      end

      body.delete();
      body.push_back(frame_control[7:0]);
      body.push_back(frame_control[15:8]);
      for (int i = 0; i < 20; i++) begin
        body.push_back(8'($urandom));
      end
      body.push_back({number[3:0], 4'd0});
      body.push_back(number[11:4]);
      if (frame_control[8] && frame_control[9]) begin
        for (int i = 0; i < 6; i++) begin
          body.push_back(8'($urandom));
        end
      end
      if (qos) begin
        body.push_back(qos_control[7:0]);
        body.push_back(qos_control[15:8]);
      end
      if (htc) begin
        for (int i = 0; i < 4; i++) begin
          body.push_back(ht_control[8 * i +: 8]);
        end
      end
      while (body.size() > length - 4) begin
        void'(body.pop_back());
      end
      while (body.size() < length - 4) begin
        body.push_back(8'($urandom));
      end
      crc = 32'hFFFFFFFF;
      foreach (body[i]) begin
        crc = crc32_byte(crc, body[i]);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) begin
        body.push_back(crc[8 * i +: 8]);
      end
      if (bad_fcs) begin
        position = random_range(0, length - 1);
        body[position] = body[position] ^ (8'd1 << ($urandom % 8));
      end
    endfunction

    // The padding bytes of an MPDU's last word are random.
    function void push_body(ref logic [31:0] words[$], input byte unsigned body[$]);
      logic [31:0] word;
      for (int i = 0; i < body.size(); i += 4) begin
        word = $urandom;
        for (int j = 0; j < 4; j++) begin
          if (i + j < body.size()) begin
            word[8 * j +: 8] = body[i + j];
          end
        end
        words.push_back(word);
      end
    endfunction

    // Builds a PSDU and checks it on a scratch parser, so that no PSDU closes
    // right after a delimiter, a case whose outcome the specification leaves open.
    // Returns 0 when no such PSDU was found.
    function bit psdu(int user, ref logic [33:0] entries[$], output bit cut);
      logic [31:0] words [$];
      byte unsigned body [$];
      UserParser scratch;
      int mpdus;
      int length;
      int body_start;
      int body_words;
      int end_index;
      bit truncate;
      bit fresh;
      for (int attempt = 0; attempt < 20; attempt++) begin
        words.delete();
        mpdus = random_range(mpdus_min, mpdus_max);
        body_start = 0;
        body_words = 0;
        for (int i = 0; i < mpdus; i++) begin
          if (chance(pct_padding)) begin
            repeat (random_range(1, 3)) begin
              words.push_back(make_delimiter(0, 1'($urandom)));
            end
          end
          fresh = words.size() > 0 || !hunting[user];
          if (fresh && chance(pct_garbage)) begin
            repeat (random_range(1, 3)) begin
              words.push_back(bad_delimiter());
            end
          end
          length = random_range(length_min, length_max);
          mpdu(body, user, length, chance(pct_bad_fcs));
          fresh = words.size() > 0 || !hunting[user];
          if (fresh && chance(pct_corrupt)) begin
            words.push_back(bad_delimiter());
          end else begin
            words.push_back(make_delimiter(length, 1'b0));
          end
          body_start = words.size();
          push_body(words, body);
          body_words = words.size() - body_start;
        end
        if (chance(pct_padding)) begin
          words.push_back(make_delimiter(0, 1'b1));
        end
        truncate = chance(pct_truncate);
        cut = !truncate && chance(pct_cut);
        if (truncate || cut) begin
          end_index = body_start + random_range(0, body_words - 2);
          while (words.size() > end_index + 1) begin
            void'(words.pop_back());
          end
        end

        scratch = new();
        scratch.reset();
        foreach (words[i]) begin
          scratch.word(words[i], i == 0, 1'b0, 0);
        end
        scratch.close(0);
        if (!scratch.empty_close) begin
          hunting[user] = scratch.last_hunting;
          foreach (words[i]) begin
            entries.push_back({i == 0, i == words.size() - 1 && !cut, words[i]});
          end
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // BLOCK-ACK WINDOW
  typedef struct packed {
    logic [11:0]   start;
    logic [1023:0] bits;
  } window_t;

  function automatic window_t window_update(window_t window, int sequence_number);
    int distance;
    distance = (sequence_number - int'(window.start)) & 4095;
    if (distance < 1024) begin
      window.bits[sequence_number % 1024] = 1'b1;
    end else if (distance < 2048) begin
      for (int number = int'(window.start) + 1024; ((number - sequence_number) & 4095) != 0; number++) begin
        window.bits[number % 1024] = 1'b0;
      end
      window.bits[sequence_number % 1024] = 1'b1;
      window.start = 12'((sequence_number - 1023) & 4095);
    end
    return window;
  endfunction

  // Bits of one line that a move passes over, which a response may show clear early.
  function automatic logic [127:0] window_passover(window_t window, int sequence_number, int line);
    logic [1023:0] mask;
    int distance;
    mask = '0;
    distance = (sequence_number - int'(window.start)) & 4095;
    if (distance >= 1024 && distance < 2048) begin
      for (int i = 0; i <= distance - 1024; i++) begin
        mask[(int'(window.start) + i) % 1024] = 1'b1;
      end
    end
    return mask[line * 128 +: 128];
  endfunction

  class Session;
    bit enable;
    int user;
    int tid;
    window_t window;
    Mpdu pending[$];  // updates not yet known to be made, in order

    function void write(bit enable_value, int user_value, int tid_value, logic [11:0] start_value);
      enable = enable_value;
      user = user_value;
      tid = tid_value;
      window.start = start_value;
      window.bits = '0;
      pending.delete();
    endfunction
  endclass

endpackage
