// Reference model of the Dunlin-FXU forward and extract functions.
package fxu_model_pkg;

  // CHARACTERS
  localparam byte unsigned CHAR_IDLE      = 8'h07;
  localparam byte unsigned CHAR_START     = 8'hFB;
  localparam byte unsigned CHAR_TERMINATE = 8'hFD;
  localparam byte unsigned CHAR_ERROR     = 8'hFE;

  // LIMITS
  localparam int HOP_DELAY_MIN      = 16;
  localparam int HOP_DELAY_MAX      = 469;
  localparam int ADVANCE_MAX        = 13;
  localparam int NUMEROLOGY_MAX     = 4;
  localparam int MIN_FRAME_BYTES    = 64;
  localparam int PREAMBLE_BYTES     = 7;
  localparam int EXTRACT_FIFO_WORDS = 256;
  localparam int FORWARD_FIFO_WORDS = 512;
  localparam bit [15:0] ETHERTYPE_ECPRI = 16'hAEFE;

  typedef byte unsigned byte_queue_t[$];

  // CRC-32
  class crc_table;
    static bit [31:0] entries[256];
    static bit        ready = 0;

    static function bit [31:0] lookup(byte unsigned index);
      if (!ready) begin
        for (int entry = 0; entry < 256; entry++) begin
          bit [31:0] value = 32'(entry);
          for (int bit_index = 0; bit_index < 8; bit_index++)
            value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
          entries[entry] = value;
        end
        ready = 1;
      end
      return entries[index];
    endfunction
  endclass

  function automatic bit [31:0] crc_update(bit [31:0] crc, byte unsigned value);
    return (crc >> 8) ^ crc_table::lookup(crc[7:0] ^ value);
  endfunction

  // Ethernet FCS over count bytes from first. Bits 7:0 go first on the line.
  function automatic bit [31:0] frame_check(input byte unsigned data[$], input int first, input int count);
    bit [31:0] crc = '1;
    for (int index = first; index < first + count; index++)
      crc = crc_update(crc, data[index]);
    return ~crc;
  endfunction

  function automatic bit [31:0] stored_check(ref byte unsigned data[$], input int first);
    return {data[first + 3], data[first + 2], data[first + 1], data[first]};
  endfunction

  function automatic void put_check(ref byte unsigned data[$], input int first, input bit [31:0] value);
    for (int index = 0; index < 4; index++)
      data[first + index] = value[8 * index +: 8];
  endfunction

  // REGISTER CLAMPS
  function automatic int clamp_hop_delay(int value);
    return value < HOP_DELAY_MIN ? HOP_DELAY_MIN : value > HOP_DELAY_MAX ? HOP_DELAY_MAX : value;
  endfunction

  function automatic int clamp_advance(int value);
    return value > ADVANCE_MAX ? ADVANCE_MAX : value;
  endfunction

  function automatic int clamp_numerology(int value);
    return value > NUMEROLOGY_MAX ? NUMEROLOGY_MAX : value;
  endfunction

  // CONFIGURATION
  typedef struct packed {
    bit        valid;
    bit [15:0] value;
    bit [15:0] mask;
    bit        forward;
    bit        extract;     // the local bit
  } match_entry_t;

  class fxu_config;
    int           hop_delay;
    int           advance;
    int           numerology;
    bit           default_forward;
    bit           default_extract;
    match_entry_t entries[64];
    int           entry_count;

    function new(int entry_count = 32);
      this.entry_count = entry_count;
      clear();
    endfunction

    function void clear();
      hop_delay = HOP_DELAY_MIN;
      advance = 0;
      numerology = 0;
      default_forward = 1;
      default_extract = 0;
      foreach (entries[index])
        entries[index] = '0;
    endfunction

    function fxu_config clone();
      fxu_config copy = new(entry_count);
      copy.hop_delay = hop_delay;
      copy.advance = advance;
      copy.numerology = numerology;
      copy.default_forward = default_forward;
      copy.default_extract = default_extract;
      copy.entries = entries;
      return copy;
    endfunction
  endclass

  // CLASSIFICATION
  typedef struct {
    int        tags;
    bit [15:0] ethertype;
    bit        ecpri;
    int        ecpri_offset;    // from the destination address
    int        message_type;
    int        payload_size;
    bit        has_eaxc;
    bit [15:0] eaxc;
    int        hit;             // -1 without a hit
    bit        forward;
    bit        extract;
  } frame_info_t;

  function automatic bit is_tpid(byte unsigned high, byte unsigned low);
    return {high, low} == 16'h8100 || {high, low} == 16'h88A8;
  endfunction

  // data holds the frame data as received, from the destination address to
  // the byte before /T/ (length bytes, the last four being the FCS).
  function automatic frame_info_t classify(ref byte unsigned data[$], input int first, input int length,
                                           input fxu_config settings);
    frame_info_t info;
    int offset = 12;
    info.tags = 0;
    info.ethertype = 0;
    info.ecpri = 0;
    info.message_type = -1;
    info.payload_size = 0;
    info.has_eaxc = 0;
    info.eaxc = 0;
    info.hit = -1;
    info.forward = 1;
    info.extract = 0;

    while (info.tags < 2 && offset + 2 <= length && is_tpid(data[first + offset], data[first + offset + 1])) begin
      offset += 4;
      info.tags++;
    end
    info.ecpri_offset = offset + 2;
    if (offset + 2 <= length)
      info.ethertype = {data[first + offset], data[first + offset + 1]};
    info.ecpri = offset + 2 <= length && info.ethertype == ETHERTYPE_ECPRI;
    if (info.ecpri && info.ecpri_offset + 4 <= length) begin
      info.message_type = data[first + info.ecpri_offset + 1];
      info.payload_size = {data[first + info.ecpri_offset + 2], data[first + info.ecpri_offset + 3]};
    end

    // The eAxC must lie before the FCS.
    info.has_eaxc = info.ecpri && (info.message_type == 0 || info.message_type == 2)
                    && info.ecpri_offset + 6 <= length - 4;
    if (!info.has_eaxc)
      return info;

    info.eaxc = {data[first + info.ecpri_offset + 4], data[first + info.ecpri_offset + 5]};
    for (int index = 0; index < settings.entry_count; index++) begin
      match_entry_t entry = settings.entries[index];
      if (entry.valid && ((info.eaxc ^ entry.value) & entry.mask) == 0) begin
        info.hit = index;
        info.forward = entry.forward;
        info.extract = entry.extract;
        return info;
      end
    end
    info.forward = settings.default_forward;
    info.extract = settings.default_extract;
    return info;
  endfunction

  // C-PLANE REWRITE
  function automatic void rewrite_time(ref byte unsigned data[$], input int header, input int advance,
                                       input int numerology);
    int  frame_id = data[header + 1];
    int  subframe = data[header + 2][7:4];
    int  slot = {data[header + 2][3:0], data[header + 3][7:6]};
    int  symbol = data[header + 3][5:0];
    bit  borrow = 0;

    if (symbol >= advance)
      symbol = symbol - advance;
    else begin
      symbol = symbol + 14 - advance;
      borrow = 1;
    end
    if (borrow) begin
      if (slot == 0)
        slot = (1 << numerology) - 1;
      else begin
        slot = slot - 1;
        borrow = 0;
      end
    end
    if (borrow) begin
      if (subframe == 0)
        subframe = 9;
      else begin
        subframe = subframe - 1;
        borrow = 0;
      end
    end
    if (borrow)
      frame_id = (frame_id + 255) % 256;

    data[header + 1] = 8'(frame_id);
    data[header + 2] = {4'(subframe), 4'(slot >> 2)};
    data[header + 3] = {2'(slot), 6'(symbol)};
  endfunction

  // FRAME VERDICT
  typedef struct {
    bit bad;
    bit bad_check;    // FCS wrong, judged at /T/
    bit runt;         // under 64 bytes, judged at /T/
    bit error;        // error character or cut
  } verdict_t;

  // body holds the bytes after /S/ (preamble, then frame data) up to /T/ or
  // the cut, and control marks the lanes that were control characters.
  function automatic verdict_t judge(input byte unsigned body[$], input bit control[$], input bit cut);
    verdict_t verdict;
    int length = body.size() - PREAMBLE_BYTES;
    verdict.error = cut;
    foreach (control[index])
      if (control[index])
        verdict.error = 1;
    verdict.runt = !cut && length < MIN_FRAME_BYTES;
    verdict.bad_check = 0;
    if (!cut) begin
      if (length < 4)
        verdict.bad_check = 1;
      else
        verdict.bad_check = frame_check(body, PREAMBLE_BYTES, length - 4) != stored_check(body, body.size() - 4);
    end
    verdict.bad = verdict.error || verdict.runt || verdict.bad_check;
    return verdict;
  endfunction

  // FORWARD IMAGE
  // Bytes that the framer sends between /S/ and /T/. A cut frame is ended on
  // the column before the new /S/, so its last four received bytes are lost.
  function automatic byte_queue_t forward_image(input byte unsigned body[$], input frame_info_t info, input bit bad,
                                                input bit cut, input int advance, input int numerology);
    byte_queue_t image = body;
    int header;
    int check_first;

    if (cut)
      repeat (4) void'(image.pop_back());

    // A fragment whose check bytes reach into its first eight bytes is sent as stored.
    if (image.size() + 1 - 4 < 8)
      return image;

    check_first = image.size() - 4;
    header = PREAMBLE_BYTES + info.ecpri_offset + 8;
    if (info.ecpri && info.message_type == 2 && info.forward && header + 3 < check_first)
      rewrite_time(image, header, advance, numerology);

    put_check(image, check_first, bad ? ~frame_check(image, PREAMBLE_BYTES, check_first - PREAMBLE_BYTES)
                                      : frame_check(image, PREAMBLE_BYTES, check_first - PREAMBLE_BYTES));
    return image;
  endfunction

  // Check bytes of the abort word that ends a frame after sent bytes of body.
  function automatic bit [31:0] abort_check(input byte unsigned sent[$]);
    int length = sent.size() - PREAMBLE_BYTES;
    if (length < 0)
      length = 0;
    return ~frame_check(sent, PREAMBLE_BYTES, length);
  endfunction

  // EXTRACT IMAGE
  typedef struct {
    bit exact;        // the message length is known
    bit error;
  } message_flags_t;

  function automatic byte_queue_t extract_image(ref byte unsigned body[$], input frame_info_t info, input bit bad,
                                                input bit cut, output message_flags_t flags);
    byte_queue_t message;
    int first = PREAMBLE_BYTES + info.ecpri_offset;
    int available = body.size() - 4 - first;
    int wanted = 4 + info.payload_size;

    flags.error = bad;
    flags.exact = 1;
    if (wanted > available) begin
      wanted = available;
      flags.error = 1;
    end
    // A cut frame may lose its last bytes anywhere near the cut.
    if (cut && 4 + info.payload_size + 4 > available)
      flags.exact = 0;
    for (int index = 0; index < wanted; index++)
      message.push_back(body[first + index]);
    return message;
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 15) / 16;
  endfunction

  // LATENCY
  function automatic int latency_low(int hop_delay);
    return hop_delay - 1;
  endfunction

  function automatic int latency_high(int hop_delay, bit offset_clock);
    return hop_delay + (offset_clock ? 2 : 1);
  endfunction

endpackage
