#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

namespace {

// OPCODES
// Shared with model.py. An operand below 100 pushes that fanin.
constexpr int kNot = 100, kAnd = 101, kOr = 102, kXor = 103, kMux = 104, kZero = 105, kOne = 106, kUnknown = 107;

// Bit i of high is set where pattern i is 1, bit i of low where it is 0; neither is unknown.
struct Value {
  uint64_t high = 0, low = 0;
  bool operator!=(const Value &other) const { return high != other.high || low != other.low; }
};

constexpr uint64_t kAll = ~uint64_t(0);

struct Site {
  int node, position;
  int twin = -1;  // launch-frame copy of the node, for a transition fault
};

// A transition fault holds each site at its launch-frame value in the capture frame. Its stuck value is the
// initial one: 0 for slow-to-rise, 1 for slow-to-fall.
struct Fault {
  int id, stuck;
  bool transition = false;
  std::vector<Site> sites;
};

constexpr size_t kMaxSites = 64;

struct Model {
  int input_count = 0;
  std::vector<int> source;          // pattern input of an input node, -1 for a gate or a fixed input
  std::vector<char> fixed;          // value of a fixed input
  std::vector<int> level;
  std::vector<int> program_start, program_length, fanin_start, fanin_count;
  std::vector<int> programs, fanins;
  std::vector<std::vector<int>> fanouts;
  std::vector<char> observed;
  std::vector<int> observed_nodes;
  std::vector<Fault> faults;
  int max_level = 0;
  size_t size() const { return source.size(); }
};

void fail(const std::string &message) {
  std::cerr << "faultsim: " << message << "\n";
  std::exit(2);
}

Model read_model(const std::string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot open " + path);
  Model model;
  std::string word;
  size_t count = 0;
  in >> word >> model.input_count;
  if (word != "inputs") fail("model file has no inputs line");
  in >> word >> count;
  if (word != "nodes") fail("model file has no nodes line");
  model.source.assign(count, -1);
  model.fixed.assign(count, 'X');
  model.level.assign(count, 0);
  model.program_start.assign(count, 0);
  model.program_length.assign(count, 0);
  model.fanin_start.assign(count, 0);
  model.fanin_count.assign(count, 0);
  for (size_t node = 0; node < count; ++node) {
    std::string kind;
    in >> kind;
    if (kind == "i") {
      std::string value;
      in >> model.source[node] >> value;
      model.fixed[node] = value[0];
    } else if (kind == "g") {
      int length, fanin_count;
      in >> model.level[node] >> length;
      model.program_start[node] = model.programs.size();
      model.program_length[node] = length;
      for (int i = 0; i < length; ++i) {
        int op;
        in >> op;
        model.programs.push_back(op);
      }
      in >> fanin_count;
      model.fanin_start[node] = model.fanins.size();
      model.fanin_count[node] = fanin_count;
      for (int i = 0; i < fanin_count; ++i) {
        int fanin;
        in >> fanin;
        if (fanin < 0 || size_t(fanin) >= node) fail("fanin out of order at node " + std::to_string(node));
        model.fanins.push_back(fanin);
      }
    } else {
      fail("unknown node kind " + kind);
    }
    model.max_level = std::max(model.max_level, model.level[node]);
  }
  model.fanouts.assign(count, {});
  for (size_t node = 0; node < count; ++node)
    for (int i = 0; i < model.fanin_count[node]; ++i) model.fanouts[model.fanins[model.fanin_start[node] + i]].push_back(node);
  for (auto &list : model.fanouts) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }
  in >> word >> count;
  if (word != "observed") fail("model file has no observed line");
  model.observed.assign(model.size(), 0);
  for (size_t i = 0; i < count; ++i) {
    int node;
    in >> node;
    model.observed[node] = 1;
    model.observed_nodes.push_back(node);
  }
  in >> word >> count;
  if (word != "faults" && word != "transitions") fail("model file has no faults line");
  bool transition = word == "transitions";
  for (size_t i = 0; i < count; ++i) {
    Fault fault;
    int sites;
    in >> fault.id >> fault.stuck >> sites;
    fault.transition = transition;
    if (sites < 1 || size_t(sites) > kMaxSites) fail("fault " + std::to_string(fault.id) + " has a bad site count");
    for (int s = 0; s < sites; ++s) {
      Site site;
      in >> site.node >> site.position;
      if (transition) in >> site.twin;
      fault.sites.push_back(site);
    }
    model.faults.push_back(fault);
  }
  if (!in) fail("model file ends early");
  return model;
}

inline Value constant(int bit) { return bit ? Value{kAll, 0} : Value{0, kAll}; }

template <typename Fanin>
inline Value run_program(const Model &model, int node, Fanin fanin) {
  Value stack[32];
  int top = 0;
  const int *op = &model.programs[model.program_start[node]];
  const int *end = op + model.program_length[node];
  for (; op != end; ++op) {
    int code = *op;
    if (code < 100) {
      stack[top++] = fanin(code);
      continue;
    }
    switch (code) {
      case kNot: std::swap(stack[top - 1].high, stack[top - 1].low); break;
      case kAnd: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{a.high & b.high, a.low | b.low};
        break;
      }
      case kOr: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{a.high | b.high, a.low & b.low};
        break;
      }
      case kXor: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{(a.high & b.low) | (a.low & b.high), (a.high & b.high) | (a.low & b.low)};
        break;
      }
      case kMux: {
        Value high = stack[--top], low = stack[--top], &select = stack[top - 1];
        // Equal data inputs win over an unknown select.
        Value out{(select.low & low.high) | (select.high & high.high) | (low.high & high.high),
                  (select.low & low.low) | (select.high & high.low) | (low.low & high.low)};
        select = out;
        break;
      }
      case kZero: stack[top++] = Value{0, kAll}; break;
      case kOne: stack[top++] = Value{kAll, 0}; break;
      case kUnknown: stack[top++] = Value{0, 0}; break;
      default: fail("bad opcode");
    }
  }
  return stack[0];
}

struct Simulator {
  const Model &model;
  std::vector<Value> good;
  uint64_t valid = 0;

  explicit Simulator(const Model &model) : model(model), good(model.size()) {}

  void simulate_good(const std::vector<std::string> &patterns, size_t first, size_t count) {
    std::vector<Value> inputs(model.input_count);
    valid = count == 64 ? kAll : ((uint64_t(1) << count) - 1);
    for (size_t p = 0; p < count; ++p) {
      const std::string &pattern = patterns[first + p];
      uint64_t bit = uint64_t(1) << p;
      for (int i = 0; i < model.input_count; ++i) {
        char c = pattern[i];
        if (c == '1') inputs[i].high |= bit;
        else if (c == '0') inputs[i].low |= bit;
      }
    }
    for (size_t node = 0; node < model.size(); ++node) {
      if (model.fanin_count[node] == 0 && model.program_length[node] == 0) {
        if (model.source[node] >= 0) good[node] = inputs[model.source[node]];
        else if (model.fixed[node] == '1') good[node] = Value{kAll, 0};
        else if (model.fixed[node] == '0') good[node] = Value{0, kAll};
        else good[node] = Value{0, 0};
        continue;
      }
      const int *fanins = &model.fanins[model.fanin_start[node]];
      good[node] = run_program(model, node, [&](int k) { return good[fanins[k]]; });
    }
  }
};

struct Scratch {
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp, scheduled;
  std::vector<std::vector<int>> buckets;
  uint32_t current = 0;

  explicit Scratch(const Model &model)
      : faulty(model.size()), stamp(model.size(), 0), scheduled(model.size(), 0), buckets(model.max_level + 1) {}
};

Value net_value(const Model &model, const Simulator &sim, int node, int position) {
  if (position < 0) return sim.good[node];
  return sim.good[model.fanins[model.fanin_start[node] + position]];
}

uint64_t simulate_fault(const Model &model, const Simulator &sim, const Fault &fault, Scratch &scratch) {
  Value forced_values[kMaxSites];
  if (fault.transition) {
    // Only patterns with the launch transition at a site see the fault there.
    uint64_t launched = 0;
    for (size_t s = 0; s < fault.sites.size(); ++s) {
      const Site &site = fault.sites[s];
      Value capture = net_value(model, sim, site.node, site.position);
      Value launch = net_value(model, sim, site.twin, site.position);
      uint64_t moved = fault.stuck ? (launch.high & capture.low) : (launch.low & capture.high);
      forced_values[s] = fault.stuck ? Value{capture.high | moved, capture.low & ~moved}
                                     : Value{capture.high & ~moved, capture.low | moved};
      launched |= moved;
    }
    if (!(launched & sim.valid)) return 0;
  } else {
    for (size_t s = 0; s < fault.sites.size(); ++s) forced_values[s] = constant(fault.stuck);
  }
  uint32_t now = ++scratch.current;
  int lowest = model.max_level + 1, highest = -1;
  auto schedule = [&](int node) {
    if (scratch.scheduled[node] == now) return;
    scratch.scheduled[node] = now;
    int level = model.level[node];
    scratch.buckets[level].push_back(node);
    lowest = std::min(lowest, level);
    highest = std::max(highest, level);
  };
  for (const Site &site : fault.sites) schedule(site.node);
  uint64_t detected = 0;
  for (int level = lowest; level <= highest; ++level) {
    auto &bucket = scratch.buckets[level];
    for (size_t i = 0; i < bucket.size(); ++i) {
      int node = bucket[i];
      Value value;
      int forced = -1;
      for (size_t s = 0; s < fault.sites.size(); ++s)
        if (fault.sites[s].node == node && fault.sites[s].position < 0) forced = s;
      if (forced >= 0) {
        value = forced_values[forced];
      } else if (model.program_length[node] == 0) {
        value = sim.good[node];
      } else {
        const int *fanins = &model.fanins[model.fanin_start[node]];
        value = run_program(model, node, [&](int k) {
          for (size_t s = 0; s < fault.sites.size(); ++s)
            if (fault.sites[s].node == node && fault.sites[s].position == k) return forced_values[s];
          int fanin = fanins[k];
          return scratch.stamp[fanin] == now ? scratch.faulty[fanin] : sim.good[fanin];
        });
      }
      const Value &reference = sim.good[node];
      if (value != reference) {
        scratch.stamp[node] = now;
        scratch.faulty[node] = value;
        if (model.observed[node]) detected |= (reference.high & value.low) | (reference.low & value.high);
        for (int fanout : model.fanouts[node]) schedule(fanout);
      }
    }
    bucket.clear();
  }
  return detected & sim.valid;
}

std::vector<std::string> read_patterns(std::istream &in, size_t count, int width) {
  std::vector<std::string> patterns(count);
  for (size_t i = 0; i < count; ++i) {
    std::getline(in, patterns[i]);
    if (int(patterns[i].size()) != width) fail("pattern " + std::to_string(i) + " has a wrong length");
  }
  return patterns;
}

char value_char(const Value &value, int bit) {
  if ((value.high >> bit) & 1) return '1';
  if ((value.low >> bit) & 1) return '0';
  return 'X';
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2) fail("usage: faultsim MODEL [THREADS]");
  Model model = read_model(argv[1]);
  int threads = argc > 2 ? std::atoi(argv[2]) : 1;
  if (threads < 1) threads = 1;
  std::unordered_map<int, int> by_id;
  for (size_t i = 0; i < model.faults.size(); ++i) by_id[model.faults[i].id] = i;
  std::vector<int> active(model.faults.size());
  for (size_t i = 0; i < active.size(); ++i) active[i] = i;
  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; ++t) scratch.emplace_back(model);
  Simulator sim(model);
  std::cout << "ready " << model.size() << " " << model.faults.size() << std::endl;

  std::string line;
  while (std::getline(std::cin, line)) {
    std::istringstream words(line);
    std::string command;
    words >> command;
    if (command == "quit") break;
    if (command == "faults") {
      size_t count;
      words >> count;
      active.clear();
      for (size_t i = 0; i < count; ++i) {
        int id;
        std::cin >> id;
        auto found = by_id.find(id);
        if (found == by_id.end()) fail("unknown fault " + std::to_string(id));
        active.push_back(found->second);
      }
      std::getline(std::cin, line);
      std::cout << "ok " << active.size() << std::endl;
    } else if (command == "sim") {
      // Patterns in order; a fault is dropped at its first detecting pattern.
      size_t count;
      words >> count;
      auto patterns = read_patterns(std::cin, count, model.input_count);
      std::vector<std::pair<int, size_t>> detections;
      for (size_t first = 0; first < count && !active.empty(); first += 64) {
        size_t block = std::min<size_t>(64, count - first);
        sim.simulate_good(patterns, first, block);
        std::vector<uint64_t> masks(active.size(), 0);
        std::atomic<size_t> next{0};
        auto work = [&](int t) {
          for (;;) {
            size_t start = next.fetch_add(32);
            if (start >= active.size()) break;
            size_t stop = std::min(active.size(), start + 32);
            for (size_t i = start; i < stop; ++i) masks[i] = simulate_fault(model, sim, model.faults[active[i]], scratch[t]);
          }
        };
        std::vector<std::thread> pool;
        for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
        work(0);
        for (auto &thread : pool) thread.join();
        std::vector<int> remaining;
        for (size_t i = 0; i < active.size(); ++i) {
          if (masks[i]) detections.emplace_back(model.faults[active[i]].id, first + __builtin_ctzll(masks[i]));
          else remaining.push_back(active[i]);
        }
        active.swap(remaining);
      }
      std::string out = "detected " + std::to_string(detections.size()) + "\n";
      for (auto &entry : detections) out += std::to_string(entry.first) + " " + std::to_string(entry.second) + "\n";
      std::cout << out << std::flush;
    } else if (command == "detections") {
      // Patterns in order; a fault is dropped once it has the given number of detecting patterns.
      size_t count, limit;
      words >> count >> limit;
      auto patterns = read_patterns(std::cin, count, model.input_count);
      std::vector<std::vector<size_t>> found(model.faults.size());
      for (size_t first = 0; first < count && !active.empty(); first += 64) {
        size_t block = std::min<size_t>(64, count - first);
        sim.simulate_good(patterns, first, block);
        std::vector<uint64_t> masks(active.size(), 0);
        std::atomic<size_t> next{0};
        auto work = [&](int t) {
          for (;;) {
            size_t start = next.fetch_add(32);
            if (start >= active.size()) break;
            size_t stop = std::min(active.size(), start + 32);
            for (size_t i = start; i < stop; ++i) masks[i] = simulate_fault(model, sim, model.faults[active[i]], scratch[t]);
          }
        };
        std::vector<std::thread> pool;
        for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
        work(0);
        for (auto &thread : pool) thread.join();
        std::vector<int> remaining;
        for (size_t i = 0; i < active.size(); ++i) {
          auto &list = found[active[i]];
          for (uint64_t mask = masks[i]; mask && list.size() < limit; mask &= mask - 1)
            list.push_back(first + __builtin_ctzll(mask));
          if (list.size() < limit) remaining.push_back(active[i]);
        }
        active.swap(remaining);
      }
      std::string out;
      size_t listed = 0;
      for (size_t i = 0; i < found.size(); ++i) {
        if (found[i].empty()) continue;
        ++listed;
        out += std::to_string(model.faults[i].id);
        for (size_t pattern : found[i]) out += " " + std::to_string(pattern);
        out += "\n";
      }
      std::cout << "detections " << listed << "\n" << out << std::flush;
    } else if (command == "good") {
      size_t count;
      words >> count;
      auto patterns = read_patterns(std::cin, count, model.input_count);
      std::string out;
      for (size_t first = 0; first < count; first += 64) {
        size_t block = std::min<size_t>(64, count - first);
        sim.simulate_good(patterns, first, block);
        for (size_t p = 0; p < block; ++p) {
          for (int node : model.observed_nodes) out += value_char(sim.good[node], p);
          out += "\n";
        }
      }
      std::cout << out << std::flush;
    } else if (command == "seen") {
      // For every node, whether any pattern gave it 0 (bit 0) or 1 (bit 1), as a digit.
      size_t count;
      words >> count;
      auto patterns = read_patterns(std::cin, count, model.input_count);
      std::vector<Value> seen(model.size());
      for (size_t first = 0; first < count; first += 64) {
        size_t block = std::min<size_t>(64, count - first);
        sim.simulate_good(patterns, first, block);
        for (size_t node = 0; node < model.size(); ++node) {
          seen[node].high |= sim.good[node].high & sim.valid;
          seen[node].low |= sim.good[node].low & sim.valid;
        }
      }
      std::string out(model.size(), '0');
      for (size_t node = 0; node < model.size(); ++node)
        out[node] = char('0' + (seen[node].low ? 1 : 0) + (seen[node].high ? 2 : 0));
      std::cout << out << "\n" << std::flush;
    } else if (command == "launched") {
      // Active transition faults whose launch some pattern makes, detected or not.
      size_t count;
      words >> count;
      auto patterns = read_patterns(std::cin, count, model.input_count);
      std::vector<char> launched(model.faults.size(), 0);
      for (size_t first = 0; first < count; first += 64) {
        size_t block = std::min<size_t>(64, count - first);
        sim.simulate_good(patterns, first, block);
        for (int index : active) {
          const Fault &fault = model.faults[index];
          if (!fault.transition || launched[index]) continue;
          for (const Site &site : fault.sites) {
            Value capture = net_value(model, sim, site.node, site.position);
            Value launch = net_value(model, sim, site.twin, site.position);
            uint64_t moved = fault.stuck ? (launch.high & capture.low) : (launch.low & capture.high);
            if (moved & sim.valid) launched[index] = 1;
          }
        }
      }
      std::string out;
      size_t listed = 0;
      for (int index : active)
        if (launched[index]) {
          ++listed;
          out += std::to_string(model.faults[index].id) + "\n";
        }
      std::cout << "launched " << listed << "\n" << out << std::flush;
    } else if (command == "values") {
      auto patterns = read_patterns(std::cin, 1, model.input_count);
      sim.simulate_good(patterns, 0, 1);
      std::string out;
      for (size_t node = 0; node < model.size(); ++node) out += value_char(sim.good[node], 0);
      std::cout << out << "\n" << std::flush;
    } else {
      fail("unknown command " + command);
    }
  }
  return 0;
}
