#include "Vfxu_rx_path.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr uint8_t IDLE = 0x07;
constexpr uint8_t START = 0xFB;
constexpr uint8_t TERMINATE = 0xFD;
constexpr uint8_t ERROR = 0xFE;

int failures = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  if (failures < 20) {
    std::printf("FAIL: ");
    std::vprintf(format, args);
    std::printf("\n");
  }
  va_end(args);
  failures++;
}

uint32_t crc32(const uint8_t* data, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t index = 0; index < count; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

struct Lane {
  uint8_t byte;
  bool ctrl;
};

// STIMULUS
struct FrameSpec {
  int tags = 0;
  uint16_t ether_type = 0xAEFE;
  uint8_t message_type = 0;
  uint16_t payload_size = 40;
  uint16_t eaxc = 0;
  uint8_t app[4] = {0x90, 0, 0, 0};
  int data_length = 64;      // destination address to FCS
  bool bad_fcs = false;
  int error_at = -1;         // data offset of an /E/
  int cut_after = -1;        // bytes after /S/ before the next /S/ cuts it
};

struct Generator {
  std::vector<Lane> lanes;
  std::mt19937 random{1};

  void control(uint8_t value) { lanes.push_back({value, true}); }
  void data(uint8_t value) { lanes.push_back({value, false}); }

  void gap(size_t terminate_position, size_t gap_bytes) {
    while (lanes.size() < terminate_position + gap_bytes || lanes.size() % 4 != 0) control(IDLE);
  }

  void frame(const FrameSpec& spec, size_t gap_bytes) {
    std::vector<uint8_t> bytes;
    for (int index = 0; index < 12; index++) bytes.push_back(uint8_t(random()));
    for (int tag = 0; tag < spec.tags; tag++) {
      bytes.push_back(tag == 0 ? 0x88 : 0x81);
      bytes.push_back(tag == 0 ? 0xA8 : 0x00);
      bytes.push_back(uint8_t(random() & 0x0F));
      bytes.push_back(uint8_t(random()));
    }
    bytes.push_back(spec.ether_type >> 8);
    bytes.push_back(spec.ether_type & 0xFF);
    bytes.push_back(0x10);
    bytes.push_back(spec.message_type);
    bytes.push_back(spec.payload_size >> 8);
    bytes.push_back(spec.payload_size & 0xFF);
    bytes.push_back(spec.eaxc >> 8);
    bytes.push_back(spec.eaxc & 0xFF);
    bytes.push_back(uint8_t(random()));
    bytes.push_back(0x80);
    for (int index = 0; index < 4; index++) bytes.push_back(spec.app[index]);
    while (int(bytes.size()) < spec.data_length - 4) bytes.push_back(uint8_t(random()));
    bytes.resize(spec.data_length >= 4 ? spec.data_length - 4 : 0);
    uint32_t fcs = crc32(bytes.data(), bytes.size());
    if (spec.bad_fcs) fcs ^= 0x00010000u;
    for (int index = 0; index < 4; index++) bytes.push_back(uint8_t(fcs >> (8 * index)));
    bytes.resize(spec.data_length);

    size_t start = lanes.size();
    control(START);
    for (int index = 0; index < 6; index++) data(0x55);
    data(0xD5);
    for (size_t index = 0; index < bytes.size(); index++) {
      if (spec.cut_after >= 0 && lanes.size() - start == size_t(spec.cut_after)) return;
      if (int(index) == spec.error_at) {
        control(ERROR);
      } else {
        data(bytes[index]);
      }
    }
    if (spec.cut_after >= 0) {
      while (lanes.size() - start < size_t(spec.cut_after)) data(0x00);
      return;
    }
    size_t terminate = lanes.size();
    control(TERMINATE);
    gap(terminate, gap_bytes);
  }
};

// REFERENCE
struct Frame {
  size_t start;
  size_t end;                  // /T/ or the cutting /S/
  bool terminated = false;
  bool cut = false;
  bool error = false;
  std::vector<uint8_t> bytes;  // after /S/, up to the end
};

std::vector<Frame> reference_parse(const std::vector<Lane>& lanes) {
  std::vector<Frame> frames;
  bool inside = false;
  long last_start_word = -1;
  for (size_t position = 0; position < lanes.size(); position++) {
    const Lane& lane = lanes[position];
    long word = long(position / 16);
    bool start_lane = lane.ctrl && lane.byte == START && position % 4 == 0 && word != last_start_word;
    if (inside) {
      Frame& frame = frames.back();
      if (lane.ctrl && lane.byte == TERMINATE) {
        frame.end = position;
        frame.terminated = true;
        inside = false;
        continue;
      }
      if (start_lane && position - frame.start >= 8) {
        frame.end = position;
        frame.cut = true;
        inside = false;
      } else {
        if (lane.ctrl) frame.error = true;
        frame.bytes.push_back(lane.byte);
        continue;
      }
    }
    if (start_lane) {
      frames.push_back(Frame{});
      frames.back().start = position;
      inside = true;
      last_start_word = word;
    }
  }
  if (inside) frames.pop_back();
  return frames;
}

struct MatchEntry {
  bool valid;
  uint16_t value;
  uint16_t mask;
  bool forward;
  bool local;
};

struct Config {
  int hop_advance = 5;
  int numerology = 1;
  bool default_forward = true;
  bool default_local = false;
  std::vector<MatchEntry> table;
};

struct Expected {
  bool forward = true;
  bool local = false;
  bool bad = false;
  bool fcs_bad = false;
  bool runt = false;
  std::vector<uint8_t> stored;   // bytes after /S/ up to the stored end
  std::vector<uint8_t> message;
  bool message_error = false;
};

void rewrite(uint8_t* header, const Config& config) {
  int frame_id = header[0];
  int subframe = header[1] >> 4;
  int slot = ((header[1] & 0x0F) << 2) | (header[2] >> 6);
  int symbol = header[2] & 0x3F;
  bool borrow = symbol < config.hop_advance;
  symbol = borrow ? symbol + 14 - config.hop_advance : symbol - config.hop_advance;
  if (borrow) {
    borrow = slot == 0;
    slot = slot == 0 ? (1 << config.numerology) - 1 : slot - 1;
  }
  if (borrow) {
    borrow = subframe == 0;
    subframe = subframe == 0 ? 9 : subframe - 1;
  }
  if (borrow) frame_id = (frame_id - 1) & 0xFF;
  header[0] = uint8_t(frame_id);
  header[1] = uint8_t((subframe << 4) | (slot >> 2));
  header[2] = uint8_t(((slot & 3) << 6) | symbol);
}

Expected expect(const Frame& frame, const Config& config) {
  Expected result;
  const std::vector<uint8_t>& bytes = frame.bytes;
  size_t end_offset = frame.end - frame.start;                 // from /S/
  std::vector<uint8_t> data(bytes.begin() + std::min<size_t>(7, bytes.size()), bytes.end());
  if (frame.terminated) {
    result.runt = data.size() < 64;
    result.fcs_bad = data.size() < 4;
    if (data.size() >= 4) {
      uint32_t fcs = crc32(data.data(), data.size() - 4);
      uint32_t received = 0;
      for (int index = 0; index < 4; index++) received |= uint32_t(data[data.size() - 4 + index]) << (8 * index);
      result.fcs_bad = fcs != received;
    }
  }
  result.bad = frame.cut || frame.error || result.runt || result.fcs_bad;

  auto byte_at = [&](size_t offset) { return offset < end_offset && offset >= 1 ? bytes[offset - 1] : uint8_t(0); };
  int tags = 0;
  auto is_tag = [&](size_t offset) {
    uint16_t value = uint16_t(byte_at(offset) << 8 | byte_at(offset + 1));
    return value == 0x8100 || value == 0x88A8;
  };
  if (is_tag(20)) tags = is_tag(24) ? 2 : 1;
  size_t header = 22 + 4 * tags;
  uint16_t ether_type = uint16_t(byte_at(20 + 4 * tags) << 8 | byte_at(21 + 4 * tags));
  uint8_t message_type = byte_at(header + 1);
  uint16_t payload_size = uint16_t(byte_at(header + 2) << 8 | byte_at(header + 3));
  uint16_t eaxc = uint16_t(byte_at(header + 4) << 8 | byte_at(header + 5));
  bool eligible = ether_type == 0xAEFE && (message_type == 0 || message_type == 2);
  bool classified = eligible && end_offset > header + 5;
  if (classified) {
    bool hit = false;
    for (const MatchEntry& entry : config.table) {
      if (entry.valid && ((eaxc ^ entry.value) & entry.mask) == 0) {
        result.forward = entry.forward;
        result.local = entry.local;
        hit = true;
        break;
      }
    }
    if (!hit) {
      result.forward = config.default_forward;
      result.local = config.default_local;
    }
  }

  size_t stored_end = frame.cut ? end_offset - 4 : end_offset;
  result.stored = bytes;
  if (eligible && message_type == 2 && end_offset > header + 11) rewrite(&result.stored[header + 8], config);
  result.stored.resize(stored_end - 1);

  if (result.local) {
    size_t last = end_offset - 5;                                 // last byte before the FCS
    size_t length = 4 + size_t(payload_size);
    size_t available = last + 1 > header ? last + 1 - header : 0;
    if (available >= length) {
      result.message_error = result.bad;
    } else {
      length = available;
      result.message_error = true;
    }
    for (size_t index = 0; index < length; index++) result.message.push_back(byte_at(header + index));
  }
  return result;
}

// DUT
struct Bench {
  Vfxu_rx_path* top;
  uint64_t cycle = 0;
  std::map<std::string, uint64_t> events;

  // forward FIFO view
  std::vector<std::vector<uint8_t>> fwd_words;
  struct MapEntry {
    bool start;
    int start_column;
    bool end;
    int end_lane;
    bool bad;
  };
  std::vector<MapEntry> fwd_maps;
  std::vector<uint64_t> fwd_write_cycle;
  std::vector<size_t> fwd_segments;       // first word after each flush
  bool map_pending = false;
  uint16_t map_address = 0;
  uint32_t fwd_address = 0;
  bool fwd_stall = false;
  bool flushing = false;
  uint64_t flush_cycles = 0;
  std::vector<std::pair<uint64_t, uint64_t>> windows;   // disturbed write cycles
  uint32_t fwd_read = 0;
  uint32_t fwd_lag = 8;
  int fwd_slow_every = 0;                 // skip one read every N cycles
  uint32_t fwd_max_occupancy = 0;
  uint32_t fwd_published = 0;
  std::vector<uint64_t> fwd_publish_cycle;

  // extract FIFO view
  std::vector<uint8_t> ext_memory[256];
  uint32_t ext_published = 0;
  uint32_t ext_read = 0;
  bool ext_stall = false;
  std::vector<uint8_t> current_message;
  uint64_t message_begin = 0;
  struct Message {
    std::vector<uint8_t> bytes;
    bool error;
    uint64_t begin;
    uint64_t end;
  };
  std::vector<Message> messages;

  bool disturbed(uint64_t first, uint64_t last, uint64_t margin) const {
    for (const auto& window : windows) {
      if (first < window.second + margin && window.first < last + 1 + margin) return true;
    }
    return false;
  }

  static uint32_t gray(uint32_t value) { return value ^ (value >> 1); }
  static uint32_t binary(uint32_t value) {
    for (uint32_t shift = 1; shift < 16; shift <<= 1) value ^= value >> shift;
    return value;
  }

  void set_word(const Lane* lane) {
    uint32_t ctrl = 0;
    for (int index = 0; index < 16; index++) {
      reinterpret_cast<uint8_t*>(top->rx_data.data())[index] = lane[index].byte;
      if (lane[index].ctrl) ctrl |= 1u << index;
    }
    top->rx_ctrl = uint16_t(ctrl);
  }

  void step() {
    top->rx_clock = 0;
    top->eval();
    top->fwd_rptr_gray = gray(fwd_read & 0x3FF);
    top->ext_rptr_gray = gray(ext_read & 0x1FF);
    top->fwd_flush_rx = flushing;
    top->ext_flush_rx = flushing;
    top->rx_clock = 1;
    top->eval();
    cycle++;
    if (flushing) {
      flush_cycles++;
      windows.push_back({cycle, cycle + 1});
      fwd_segments.push_back(fwd_words.size());
      fwd_address = 0;
      fwd_published = 0;
      fwd_read = 0;
      ext_published = 0;
      ext_read = 0;
      current_message.clear();
    }
    observe();
  }

  void observe() {
    const char* names[] = {"rx_frame", "rx_bad_fcs", "rx_runt", "rx_error", "fwd_frame",
                           "ext_message", "ext_drop", "column_delete", "fwd_overflow"};
    bool values[] = {top->event_rx_frame != 0, top->event_rx_bad_fcs != 0, top->event_rx_runt != 0,
                     top->event_rx_error != 0, top->event_fwd_frame != 0, top->event_ext_message != 0,
                     top->event_ext_drop != 0, top->event_column_delete != 0,
                     top->event_fwd_overflow != 0};
    for (int index = 0; index < 9; index++) events[names[index]] += values[index];

    if (top->event_fwd_overflow) windows.push_back({cycle, cycle + 1});
    // the map entry is written one edge after the staged word
    if (map_pending) {
      top->fwd_map_rd_addr = map_address;
      top->eval();
      fwd_maps.push_back({top->fwd_map_start != 0, top->fwd_map_start_col, top->fwd_map_end != 0,
                          top->fwd_map_end_lane, top->fwd_map_bad != 0});
      map_pending = false;
    }
    if (top->fwd_wr_en) {
      if (top->fwd_wr_addr != fwd_address % 512) fail("forward write address %u, expected %u", top->fwd_wr_addr, fwd_address % 512);
      fwd_address++;
      std::vector<uint8_t> word(16);
      std::memcpy(word.data(), top->fwd_wr_data.data(), 16);
      fwd_words.push_back(word);
      fwd_write_cycle.push_back(cycle);
      map_pending = true;
      map_address = top->fwd_wr_addr;
    }
    uint32_t published = binary(top->fwd_wptr_gray) & 0x3FF;
    while ((fwd_published & 0x3FF) != published) {
      fwd_publish_cycle.push_back(cycle);
      fwd_published++;
    }
    uint32_t occupancy = fwd_published - fwd_read;
    if (occupancy > fwd_max_occupancy) fwd_max_occupancy = occupancy;
    bool skip = fwd_stall || (fwd_slow_every && cycle % fwd_slow_every == 0);
    if (occupancy > fwd_lag && !skip) fwd_read++;

    if (top->ext_wr_en) {
      ext_memory[top->ext_wr_addr].assign(16, 0);
      std::memcpy(ext_memory[top->ext_wr_addr].data(), top->ext_wr_data.data(), 16);
    }
    uint32_t ext_target = binary(top->ext_wptr_gray) & 0x1FF;
    while ((ext_published & 0x1FF) != ext_target) {
      uint32_t address = ext_published & 0xFF;
      top->ext_map_rd_addr = uint8_t(address);
      top->eval();
      if (current_message.empty()) message_begin = cycle;
      current_message.insert(current_message.end(), ext_memory[address].begin(), ext_memory[address].end());
      if (top->ext_map_end) {
        messages.push_back({current_message, top->ext_map_error != 0, message_begin, cycle});
        current_message.clear();
      }
      ext_published++;
    }
    if (!ext_stall) ext_read = ext_published;
  }
};

// CHECKS
struct StoredFrame {
  std::vector<uint8_t> bytes;
  bool bad;
  uint64_t start_word;
  uint64_t start_cycle;
  uint64_t end_cycle;
};

std::vector<StoredFrame> read_forward(const Bench& bench, int& resyncs, int& short_gaps) {
  std::vector<StoredFrame> frames;
  bool inside = false;
  long last_end = -1000;
  resyncs = 0;
  short_gaps = 0;
  size_t segment = 0;
  for (size_t word = 0; word < bench.fwd_words.size(); word++) {
    while (segment < bench.fwd_segments.size() && bench.fwd_segments[segment] <= word) {
      segment++;
      if (inside) frames.pop_back();
      inside = false;
      last_end = long(word) * 16 - 1000;
    }
    const Bench::MapEntry& map = bench.fwd_maps[word];
    int start_lane = map.start ? 4 * map.start_column : 16;
    int end_lane = map.end ? map.end_lane : 16;
    for (int lane = 0; lane < 16; lane++) {
      long position = long(word) * 16 + lane;
      if (lane == start_lane) {
        if (inside && !bench.disturbed(frames.back().start_cycle, bench.fwd_write_cycle[word], 4)) resyncs++;
        if (inside) frames.pop_back();
        if (position - last_end < 5 && !(frames.size() && frames.back().bad && position - last_end == 4)) short_gaps++;
        frames.push_back({{}, false, word, bench.fwd_write_cycle[word], 0});
        inside = true;
        continue;
      }
      if (lane == end_lane && inside) {
        frames.back().bad = map.bad;
        frames.back().end_cycle = bench.fwd_write_cycle[word];
        inside = false;
        last_end = position;
        continue;
      }
      if (inside) frames.back().bytes.push_back(bench.fwd_words[word][lane]);
    }
  }
  if (inside) frames.pop_back();
  return frames;
}

void load_table(Bench& bench, const Config& config) {
  Vfxu_rx_path* top = bench.top;
  top->cfg_rx_hop_advance = config.hop_advance;
  top->cfg_rx_numerology = config.numerology;
  top->cfg_rx_default_forward = config.default_forward;
  top->cfg_rx_default_local = config.default_local;
  for (size_t index = 0; index < config.table.size(); index++) {
    const MatchEntry& entry = config.table[index];
    top->match_load_index = uint8_t(index);
    top->match_load_valid = entry.valid;
    top->match_load_value = entry.value;
    top->match_load_mask = entry.mask;
    top->match_load_forward = entry.forward;
    top->match_load_local = entry.local;
    top->match_load = 1;
    bench.step();
    top->match_load = 0;
    bench.step();
    bench.step();
  }
}

FrameSpec random_frame(std::mt19937& random, bool errors) {
  FrameSpec spec;
  spec.tags = int(random() % 3);
  int kind = int(random() % 10);
  spec.message_type = kind < 5 ? 0 : (kind < 8 ? 2 : 1);
  if (random() % 12 == 0) spec.ether_type = 0x0800;
  static const uint16_t streams[] = {0x1000, 0x2000, 0x3000, 0x1234, 0x5000, 0x6000};
  spec.eaxc = uint16_t(streams[random() % 6] | (random() & 0x0FF));
  spec.app[1] = uint8_t(random());
  spec.app[2] = uint8_t(random() % 3 == 0 ? 0 : random());
  spec.app[3] = uint8_t(random() % 3 == 0 ? random() % 4 : random());
  spec.data_length = 64 + int(random() % 200);
  if (random() % 4 == 0) spec.data_length = 64 + int(random() % 8);
  spec.payload_size = uint16_t(spec.data_length - 26 - 4 * spec.tags - int(random() % 3) * 4);
  int size_change = int(random() % 10);
  if (size_change < 2) spec.payload_size = uint16_t(spec.payload_size + 1 + random() % 20);
  if (size_change >= 8 && spec.payload_size > 80) spec.payload_size = uint16_t(spec.payload_size - 16 - random() % 64);
  if (errors) {
    int error = int(random() % 12);
    if (error == 0) spec.bad_fcs = true;
    if (error == 1) spec.data_length = 20 + int(random() % 44);
    if (error == 2) spec.error_at = 30 + int(random() % 30);
    if (error == 3) spec.cut_after = 4 * (5 + int(random() % 15));
    if (error == 4) spec.data_length = int(random() % 9);
  }
  return spec;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string test = argc > 1 ? argv[1] : "mix";
  if (test != "mix" && test != "delete" && test != "extfull" && test != "flush" && test != "fwdfull") {
    std::printf("unknown test %s\n", test.c_str());
    return 2;
  }
  int frame_count = argc > 2 ? std::atoi(argv[2]) : 400;

  Bench bench;
  bench.top = new Vfxu_rx_path;
  Vfxu_rx_path* top = bench.top;

  Config config;
  config.table = {{true, 0x1000, 0xF000, true, true},  {true, 0x2000, 0xF000, false, true},
                  {true, 0x3000, 0xF000, false, false}, {true, 0x1234, 0xFFFF, false, false},
                  {false, 0x5000, 0xF000, true, true}, {true, 0x6000, 0xFF00, true, true}};
  config.default_local = test == "extfull";

  Generator generator;
  generator.random.seed(test == "mix" ? 7 : test == "delete" ? 11 : test == "flush" ? 17 : test == "fwdfull" ? 19 : 13);
  std::mt19937& random = generator.random;
  for (int index = 0; index < 64; index++) generator.control(IDLE);
  bool errors = test != "extfull" && test != "fwdfull";
  for (int index = 0; index < frame_count; index++) {
    if (errors && index % 37 == 5) {
      // one-word fragment: /S/ in lane 0, /T/ in lane 10
      while (generator.lanes.size() % 16 != 0) generator.control(IDLE);
      size_t start = generator.lanes.size();
      generator.control(START);
      for (int lane = 1; lane < 10; lane++) generator.data(lane < 7 ? 0x55 : 0xD5);
      generator.control(TERMINATE);
      generator.gap(start + 10, 12);
      continue;
    }
    FrameSpec spec = random_frame(random, errors);
    if (index == frame_count - 1) spec.cut_after = -1;
    if (test == "extfull") {
      spec.data_length = 400 + int(random() % 1000);
      spec.payload_size = uint16_t(spec.data_length - 26 - 4 * spec.tags);
      spec.message_type = 0;
    }
    if (test == "fwdfull") {
      // 300 to 500 bytes at about 95% load
      spec.data_length = 300 + int(random() % 201);
      spec.payload_size = uint16_t(spec.data_length - 26 - 4 * spec.tags);
      generator.frame(spec, 5 + random() % 12);
      continue;
    }
    int gap = int(random() % 8);
    generator.frame(spec, gap == 0 ? 5 + random() % 4 : 12 + (gap == 1 ? random() % 40 : 0));
  }
  for (int index = 0; index < 64 * 16; index++) generator.control(IDLE);
  while (generator.lanes.size() % 16 != 0) generator.control(IDLE);

  std::vector<Frame> frames = reference_parse(generator.lanes);
  std::vector<Expected> expected;
  for (const Frame& frame : frames) expected.push_back(expect(frame, config));

  // reset and configuration
  top->rx_reset_n = 0;
  top->fwd_flush_rx = 0;
  top->ext_flush_rx = 0;
  top->cfg_rx_hop_delay = test == "delete" ? 16 : 469;
  Lane idle_word[16];
  for (Lane& lane : idle_word) lane = {IDLE, true};
  bench.set_word(idle_word);
  bench.step();
  bench.step();
  top->rx_reset_n = 1;
  uint64_t release_cycle = bench.cycle;
  load_table(bench, config);

  if (test == "delete") bench.fwd_slow_every = 40;
  if (test == "extfull") bench.ext_stall = true;

  uint64_t first_cycle = bench.cycle;
  size_t words = generator.lanes.size() / 16;
  for (size_t word = 0; word < words; word++) {
    bench.set_word(&generator.lanes[16 * word]);
    bench.step();
    if (test == "extfull" && word == words / 2) bench.ext_stall = false;
    if (test == "extfull") bench.fwd_stall = word >= words / 4 && word < words / 4 + 700;
    if (test == "flush") bench.flushing = word >= words / 3 && word < words / 3 + 30;
    if (test == "fwdfull") {
      // The reader stops for 515 to 814 words every 2000, so the FIFO runs
      // full for a few words (middle words lost) up to a few frames.
      size_t round = word / 2000;
      bench.fwd_stall = word % 2000 >= 500 && word % 2000 < 500 + 515 + (round * 131) % 300;
    }
  }
  bench.set_word(idle_word);
  for (int index = 0; index < 40; index++) bench.step();

  // FORWARD FIFO
  // Frames whose writes meet a flush or a discarded word are left out on
  // both sides; the rest must match in order.
  int resyncs = 0;
  int short_gaps = 0;
  std::vector<StoredFrame> stored = read_forward(bench, resyncs, short_gaps);
  std::vector<const StoredFrame*> stored_clean;
  for (const StoredFrame& frame : stored) {
    if (!bench.disturbed(frame.start_cycle, frame.end_cycle, 4)) stored_clean.push_back(&frame);
  }
  size_t stored_index = 0;
  size_t forwarded = 0;
  size_t edge_frames = 0;
  for (size_t index = 0; index < frames.size(); index++) {
    const Expected& frame = expected[index];
    if (!frame.forward) continue;
    forwarded++;
    uint64_t first = first_cycle + frames[index].start / 16 + 6;
    uint64_t last = first_cycle + frames[index].end / 16 + 6;
    if (bench.disturbed(first, last, 4)) continue;
    if (stored_index >= stored_clean.size()) {
      fail("forwarded frame %zu (start %zu) missing", index, frames[index].start);
      continue;
    }
    // Near a discard the input-side estimate can be a cycle off the write
    // cycles, so a frame may count as disturbed on one side only. Such
    // frames are passed over here and still face the whole-frame check below.
    if (test == "fwdfull") {
      while (stored_index < stored_clean.size() && stored_clean[stored_index]->bytes != frame.stored &&
             bench.disturbed(stored_clean[stored_index]->start_cycle, stored_clean[stored_index]->end_cycle, 8)) {
        stored_index++;
        edge_frames++;
      }
      if (stored_index < stored_clean.size() && stored_clean[stored_index]->bytes != frame.stored &&
          bench.disturbed(first, last, 8)) {
        edge_frames++;
        continue;
      }
      if (stored_index >= stored_clean.size()) {
        fail("forwarded frame %zu (start %zu) missing", index, frames[index].start);
        continue;
      }
    }
    const StoredFrame& got = *stored_clean[stored_index++];
    if (got.bytes != frame.stored) fail("frame %zu (start %zu): stored %zu bytes, expected %zu, contents differ", index, frames[index].start, got.bytes.size(), frame.stored.size());
    if (got.bad != frame.bad) fail("frame %zu (start %zu): bad bit %d, expected %d", index, frames[index].start, got.bad, frame.bad);
    // latency: /S/ word sampled to the published pointer counting it
    if (test == "mix") {
      uint64_t input_cycle = first_cycle + frames[index].start / 16 + 1;
      size_t address = got.start_word;
      if (address >= bench.fwd_publish_cycle.size()) {
        fail("frame %zu: start word never published", index);
      } else {
        uint64_t latency = bench.fwd_publish_cycle[address] - input_cycle;
        if (latency != 6) fail("frame %zu: write pointer latency %llu cycles, expected 6", index, (unsigned long long)latency);
      }
    }
  }
  if (stored_index == 0) fail("no forwarded frame compared");

  // Whatever the FIFO discarded, a frame stored with a good end must be
  // exactly one whole good frame, never a shortened or spliced one.
  std::set<std::vector<uint8_t>> good_frames;
  for (size_t index = 0; index < frames.size(); index++) {
    if (expected[index].forward && !expected[index].bad) good_frames.insert(expected[index].stored);
  }
  size_t bad_after_loss = 0;
  for (const StoredFrame& frame : stored) {
    if (frame.bad) {
      bad_after_loss += bench.disturbed(frame.start_cycle, frame.end_cycle, 4);
    } else if (!good_frames.count(frame.bytes)) {
      fail("stored frame at word %llu: %zu bytes with a good end, not a whole frame", (unsigned long long)frame.start_word, frame.bytes.size());
    }
  }
  if (test == "fwdfull" && bad_after_loss == 0) fail("no frame lost words");
  if (test == "fwdfull") std::printf("%s: %zu frames next to a discard passed over in the ordered comparison\n", test.c_str(), edge_frames);
  if (stored_index != stored_clean.size()) fail("%zu stored frames, %zu matched", stored_clean.size(), stored_index);
  if (resyncs) fail("%d stored starts inside a frame", resyncs);
  if (short_gaps) fail("%d stored gaps under five bytes", short_gaps);
  size_t start_bits = 0;
  for (const Bench::MapEntry& map : bench.fwd_maps) start_bits += map.start;

  // time-true: one write a cycle, four deletions save one
  uint64_t cycles = bench.cycle - release_cycle - bench.flush_cycles;
  uint64_t slots = bench.fwd_words.size() + bench.events["fwd_overflow"];
  int64_t slack = int64_t(4 * cycles) - int64_t(4 * slots) - int64_t(bench.events["column_delete"]);
  if (slack < 0 || slack > 3) fail("time-true: %llu cycles, %llu writes and discards, %llu deletions", (unsigned long long)cycles, (unsigned long long)slots, (unsigned long long)bench.events["column_delete"]);

  // EXTRACT FIFO
  std::vector<const Bench::Message*> messages;
  for (const Bench::Message& message : bench.messages) {
    // the first word is published about eight cycles after the frame's start word is staged;
    // forward discards leave the extract FIFO alone
    if (test == "fwdfull" || !bench.disturbed(message.begin - 8, message.end, 10)) messages.push_back(&message);
  }
  size_t message_index = 0;
  size_t local_frames = 0;
  size_t cut_messages = 0;
  size_t dropped = 0;
  for (size_t index = 0; index < frames.size(); index++) {
    const Expected& frame = expected[index];
    if (!frame.local) continue;
    local_frames++;
    uint64_t first = first_cycle + frames[index].start / 16 + 6;
    uint64_t last = first_cycle + frames[index].end / 16 + 6;
    if (test == "flush" && bench.disturbed(first, last, 10)) continue;
    if (message_index >= messages.size()) {
      if (test == "extfull") {
        dropped++;
        continue;
      }
      fail("message of frame %zu missing", index);
      continue;
    }
    const Bench::Message& got = *messages[message_index];
    size_t length = frame.message.size();
    bool prefix = got.bytes.size() >= length && std::equal(frame.message.begin(), frame.message.end(), got.bytes.begin());
    size_t words_expected = (length + 15) / 16;
    if (prefix && got.bytes.size() / 16 == words_expected && got.error == frame.message_error) {
      message_index++;
      continue;
    }
    if (test == "extfull") {
      // a cut message is a prefix with an error; a dropped one is missing
      size_t got_length = got.bytes.size();
      size_t compared = std::min(got_length, length);
      bool cut = got.error && got_length < words_expected * 16 &&
                 std::equal(got.bytes.begin(), got.bytes.begin() + compared, frame.message.begin());
      if (cut) {
        cut_messages++;
        message_index++;
      } else {
        dropped++;
      }
      continue;
    }
    fail("frame %zu message: %zu bytes error %d, expected %zu bytes error %d", index, got.bytes.size(), got.error, length, frame.message_error);
    message_index++;
  }
  if (message_index == 0) fail("no message compared");
  if (message_index != messages.size()) fail("%zu messages read, %zu matched", messages.size(), message_index);

  // EVENTS
  uint64_t bad_fcs = 0, runts = 0, errors_expected = 0;
  for (size_t index = 0; index < frames.size(); index++) {
    bad_fcs += frames[index].terminated && expected[index].fcs_bad;
    runts += frames[index].terminated && expected[index].runt;
    errors_expected += frames[index].cut || frames[index].error;
  }
  auto check_event = [&](const char* name, uint64_t value) {
    if (bench.events[name] != value) fail("event %s: %llu, expected %llu", name, (unsigned long long)bench.events[name], (unsigned long long)value);
  };
  check_event("rx_frame", frames.size());
  check_event("rx_bad_fcs", bad_fcs);
  check_event("rx_runt", runts);
  check_event("rx_error", errors_expected);
  check_event("fwd_frame", start_bits);
  if (test == "mix" || test == "delete") check_event("fwd_frame", forwarded);
  if (test == "extfull" || test == "fwdfull") {
    if (bench.events["fwd_overflow"] == 0) fail("forward FIFO never overflowed");
  } else {
    check_event("fwd_overflow", 0);
  }
  if (test == "flush") {
    if (bench.events["ext_message"] < bench.messages.size()) fail("fewer message events than messages");
    if (bench.flush_cycles == 0) fail("no flush");
  } else {
    check_event("ext_message", bench.messages.size());
  }
  if (test == "extfull") {
    check_event("ext_drop", cut_messages + dropped);
    if (cut_messages + dropped == 0) fail("extract FIFO never filled");
  } else {
    check_event("ext_drop", 0);
  }
  if (test == "delete" && bench.events["column_delete"] == 0) fail("no column deleted");
  if (test == "delete" && bench.fwd_max_occupancy > 40) fail("occupancy reached %u words", bench.fwd_max_occupancy);

  int start_lanes[4] = {0, 0, 0, 0};
  for (const Frame& frame : frames) start_lanes[(frame.start % 16) / 4]++;
  std::printf("%s: %zu frames (start lanes %d/%d/%d/%d), %zu forwarded (%zu compared), %zu local, %zu messages "
              "(%zu compared, %zu cut, %zu dropped), %llu deletions, %llu overflows, max occupancy %u, "
              "%zu stored bad after lost words, events frame %llu bad_fcs %llu runt %llu error %llu\n",
              test.c_str(), frames.size(), start_lanes[0], start_lanes[1], start_lanes[2], start_lanes[3], forwarded,
              stored_index, local_frames, bench.messages.size(), message_index, cut_messages, dropped,
              (unsigned long long)bench.events["column_delete"], (unsigned long long)bench.events["fwd_overflow"],
              bench.fwd_max_occupancy, bad_after_loss,
              (unsigned long long)bench.events["rx_frame"], (unsigned long long)bench.events["rx_bad_fcs"],
              (unsigned long long)bench.events["rx_runt"], (unsigned long long)bench.events["rx_error"]);
  std::printf("%s: %s (%d failures)\n", test.c_str(), failures ? "FAIL" : "PASS", failures);
  delete top;
  return failures ? 1 : 0;
}
