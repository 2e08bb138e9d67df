// Parallel-pattern stuck-at fault simulator of the scan frames, driven over stdin
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;

struct Literal {
  int input;
  int positive;
};

struct Function {
  int inputs = 0;
  u64 table = 0;
  std::vector<std::vector<Literal>> on, off;
};

struct Injection {
  int node;
  int pin;
  int value;
};

struct Kind {
  std::string name;
  int sources = 0;
  std::vector<char> type;
  std::vector<int> arg;
  std::vector<int> fanin_start, fanin;
  std::vector<int> fanout_start, fanout;
  std::vector<int> strobe_start, strobe_list;
  std::vector<int> strobes;
  std::vector<u64> good0, good1;
  std::vector<u64> source_words;
  std::vector<std::vector<Injection>> injections;
};

static std::vector<Function> functions;
static std::vector<Kind> kinds;
static int fault_count = 0;
static int threads = 8;
static std::vector<char> active;

static void fail(const std::string &message) {
  std::fprintf(stderr, "faultsim: %s\n", message.c_str());
  std::exit(2);
}

static inline void evaluate(const Function &f, const u64 *in0, const u64 *in1, u64 &out0, u64 &out1) {
  u64 one = 0, zero = 0;
  for (const auto &cube : f.on) {
    u64 t = ~0ULL;
    for (const auto &l : cube) t &= l.positive ? in1[l.input] : in0[l.input];
    one |= t;
  }
  for (const auto &cube : f.off) {
    u64 t = ~0ULL;
    for (const auto &l : cube) t &= l.positive ? in1[l.input] : in0[l.input];
    zero |= t;
  }
  out0 = zero;
  out1 = one;
}

// Model file
static void load_model(const std::string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::string word;
  int count;
  in >> word >> count;
  if (word != "functions") fail("bad model header");
  functions.resize(count);
  for (auto &f : functions) {
    int on, off;
    in >> f.inputs >> f.table >> on >> off;
    auto read_cubes = [&](std::vector<std::vector<Literal>> &cubes, int n) {
      cubes.resize(n);
      for (auto &cube : cubes) {
        int literals;
        in >> literals;
        cube.resize(literals);
        for (auto &l : cube) in >> l.input >> l.positive;
      }
    };
    read_cubes(f.on, on);
    read_cubes(f.off, off);
  }
  in >> word >> fault_count;
  if (word != "faults") fail("bad fault count");
  in >> word >> count;
  if (word != "kinds") fail("bad kind count");
  kinds.resize(count);
  for (auto &k : kinds) {
    int nodes, strobes;
    in >> word >> k.name >> nodes >> k.sources >> strobes;
    if (word != "kind") fail("bad kind header");
    k.type.resize(nodes);
    k.arg.resize(nodes);
    k.fanin_start.assign(nodes + 1, 0);
    for (int n = 0; n < nodes; n++) {
      std::string t;
      in >> t;
      k.type[n] = t[0];
      in >> k.arg[n];
      if (t[0] == 'g') {
        int fanins;
        in >> fanins;
        for (int i = 0; i < fanins; i++) {
          int x;
          in >> x;
          if (x >= n) fail("node order in " + k.name);
          k.fanin.push_back(x);
        }
        if (fanins != functions[k.arg[n]].inputs) fail("fanin count in " + k.name);
      }
      k.fanin_start[n + 1] = (int)k.fanin.size();
    }
    k.strobes.resize(strobes);
    for (auto &s : k.strobes) in >> s;

    std::vector<int> degree(nodes, 0);
    for (int x : k.fanin) degree[x]++;
    k.fanout_start.assign(nodes + 1, 0);
    for (int n = 0; n < nodes; n++) k.fanout_start[n + 1] = k.fanout_start[n] + degree[n];
    k.fanout.resize(k.fanin.size());
    std::vector<int> fill(k.fanout_start.begin(), k.fanout_start.end() - 1);
    for (int n = 0; n < nodes; n++)
      for (int i = k.fanin_start[n]; i < k.fanin_start[n + 1]; i++) k.fanout[fill[k.fanin[i]]++] = n;

    std::vector<int> strobe_degree(nodes, 0);
    for (int s : k.strobes) strobe_degree[s]++;
    k.strobe_start.assign(nodes + 1, 0);
    for (int n = 0; n < nodes; n++) k.strobe_start[n + 1] = k.strobe_start[n] + strobe_degree[n];
    k.strobe_list.resize(k.strobes.size());
    std::vector<int> strobe_fill(k.strobe_start.begin(), k.strobe_start.end() - 1);
    for (int s = 0; s < (int)k.strobes.size(); s++) k.strobe_list[strobe_fill[k.strobes[s]]++] = s;

    k.good0.assign(nodes, 0);
    k.good1.assign(nodes, 0);
    k.source_words.assign(k.sources, 0);
    k.injections.assign(fault_count, {});
  }
  in >> word >> count;
  if (word != "injections") fail("bad injection count");
  for (int i = 0; i < count; i++) {
    int fault, kind;
    Injection j;
    in >> fault >> kind >> j.node >> j.pin >> j.value;
    if (!in || fault < 0 || fault >= fault_count || kind < 0 || kind >= (int)kinds.size()) fail("bad injection");
    kinds[kind].injections[fault].push_back(j);
  }
  in >> word;
  if (word != "end") fail("model not terminated");
  active.assign(fault_count, 1);
}

// Good machine
static void simulate_good(Kind &k) {
  int nodes = (int)k.type.size();
  u64 in0[16], in1[16];
  for (int n = 0; n < nodes; n++) {
    switch (k.type[n]) {
      case 's':
        k.good1[n] = k.source_words[k.arg[n]];
        k.good0[n] = ~k.good1[n];
        break;
      case 'c':
        k.good0[n] = k.arg[n] == 1 ? 0 : ~0ULL;
        k.good1[n] = k.arg[n] == 0 ? 0 : ~0ULL;
        break;
      default: {
        int m = 0;
        for (int i = k.fanin_start[n]; i < k.fanin_start[n + 1]; i++, m++) {
          in0[m] = k.good0[k.fanin[i]];
          in1[m] = k.good1[k.fanin[i]];
        }
        evaluate(functions[k.arg[n]], in0, in1, k.good0[n], k.good1[n]);
      }
    }
  }
}

// Faulty machine, one fault at a time over the block
struct Worker {
  std::vector<u64> f0, f1;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<int> heap;
  uint32_t epoch = 0;
};

static void simulate_fault(Kind &k, Worker &w, int fault, u64 valid, u64 &detected, u64 &possible) {
  const auto &list = k.injections[fault];
  detected = 0;
  possible = 0;
  if (list.empty()) return;
  w.epoch++;
  if (w.epoch == 0) {
    std::fill(w.stamp.begin(), w.stamp.end(), 0);
    std::fill(w.queued.begin(), w.queued.end(), 0);
    w.epoch = 1;
  }
  auto &heap = w.heap;
  heap.clear();
  auto push = [&](int n) {
    if (w.queued[n] == w.epoch) return;
    w.queued[n] = w.epoch;
    heap.push_back(n);
    std::push_heap(heap.begin(), heap.end(), std::greater<int>());
  };
  auto forced_output = [&](int n, int &value) {
    for (const auto &j : list)
      if (j.node == n && j.pin < 0) {
        value = j.value;
        return true;
      }
    return false;
  };
  for (const auto &j : list) push(j.node);

  u64 in0[16], in1[16];
  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
    int n = heap.back();
    heap.pop_back();
    u64 v0, v1;
    int value;
    if (forced_output(n, value)) {
      v0 = value ? 0 : ~0ULL;
      v1 = value ? ~0ULL : 0;
    } else if (k.type[n] == 'g') {
      int m = 0;
      for (int i = k.fanin_start[n]; i < k.fanin_start[n + 1]; i++, m++) {
        int x = k.fanin[i];
        if (w.stamp[x] == w.epoch) {
          in0[m] = w.f0[x];
          in1[m] = w.f1[x];
        } else {
          in0[m] = k.good0[x];
          in1[m] = k.good1[x];
        }
      }
      for (const auto &j : list)
        if (j.node == n && j.pin >= 0) {
          in0[j.pin] = j.value ? 0 : ~0ULL;
          in1[j.pin] = j.value ? ~0ULL : 0;
        }
      evaluate(functions[k.arg[n]], in0, in1, v0, v1);
    } else {
      continue;
    }
    if (v0 == k.good0[n] && v1 == k.good1[n]) continue;
    w.stamp[n] = w.epoch;
    w.f0[n] = v0;
    w.f1[n] = v1;
    if (k.strobe_start[n] != k.strobe_start[n + 1]) {
      u64 g0 = k.good0[n], g1 = k.good1[n];
      u64 known = g0 ^ g1;
      detected |= known & ((g1 & v0 & ~v1) | (g0 & v1 & ~v0));
      possible |= known & v0 & v1;
    }
    for (int i = k.fanout_start[n]; i < k.fanout_start[n + 1]; i++) push(k.fanout[i]);
  }
  detected &= valid;
  possible &= valid & ~detected;
}

// One block against the active faults
struct Result {
  std::vector<u64> detected, possible;
};

static void run_block(Kind &k, int patterns, Result &result) {
  u64 valid = patterns >= 64 ? ~0ULL : ((1ULL << patterns) - 1);
  simulate_good(k);
  std::vector<int> work;
  for (int f = 0; f < fault_count; f++)
    if (active[f] && !k.injections[f].empty()) work.push_back(f);
  result.detected.assign(fault_count, 0);
  result.possible.assign(fault_count, 0);
  int nodes = (int)k.type.size();
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      Worker w;
      w.f0.assign(nodes, 0);
      w.f1.assign(nodes, 0);
      w.stamp.assign(nodes, 0);
      w.queued.assign(nodes, 0);
      for (size_t i = t; i < work.size(); i += threads) {
        int f = work[i];
        simulate_fault(k, w, f, valid, result.detected[f], result.possible[f]);
      }
    });
  }
  for (auto &p : pool) p.join();
}

// Faults that can change a target strobe of a kind, given only its constants
static int constant_value(const Function &f, const std::vector<int> &values) {
  int seen = 0;
  for (int m = 0; m < (1 << f.inputs); m++) {
    bool fits = true;
    for (int i = 0; i < f.inputs && fits; i++)
      if (values[i] != 2 && ((m >> i) & 1) != values[i]) fits = false;
    if (fits) seen |= 1 << ((f.table >> m) & 1);
  }
  return seen == 1 ? 0 : seen == 2 ? 1 : 2;
}

static bool depends(const Function &f, const std::vector<int> &values, unsigned changed) {
  for (int base = 0; base < (1 << f.inputs); base++) {
    if (base & changed) continue;
    bool fits = true;
    for (int i = 0; i < f.inputs && fits; i++)
      if (!((changed >> i) & 1) && values[i] != 2 && ((base >> i) & 1) != values[i]) fits = false;
    if (!fits) continue;
    int seen = 0;
    for (unsigned sub = changed;; sub = (sub - 1) & changed) {
      seen |= 1 << ((f.table >> (base | sub)) & 1);
      if (seen == 3) return true;
      if (sub == 0) break;
    }
  }
  return false;
}

static std::vector<int> isolate(Kind &k, const std::vector<char> &target) {
  int nodes = (int)k.type.size();
  std::vector<int> value(nodes, 2);
  std::vector<int> ins;
  for (int n = 0; n < nodes; n++) {
    if (k.type[n] == 'c') value[n] = k.arg[n];
    if (k.type[n] != 'g') continue;
    ins.clear();
    for (int i = k.fanin_start[n]; i < k.fanin_start[n + 1]; i++) ins.push_back(value[k.fanin[i]]);
    value[n] = constant_value(functions[k.arg[n]], ins);
  }
  std::vector<int> work;
  for (int f = 0; f < fault_count; f++)
    if (!k.injections[f].empty()) work.push_back(f);
  std::vector<char> hit(fault_count, 0);
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      std::vector<uint32_t> changed(nodes, 0), queued(nodes, 0);
      std::vector<int> heap, values;
      uint32_t epoch = 0;
      for (size_t w = t; w < work.size(); w += threads) {
        int f = work[w];
        const auto &list = k.injections[f];
        epoch++;
        heap.clear();
        for (const auto &j : list)
          if (queued[j.node] != epoch) {
            queued[j.node] = epoch;
            heap.push_back(j.node);
          }
        std::make_heap(heap.begin(), heap.end(), std::greater<int>());
        while (!heap.empty() && !hit[f]) {
          std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
          int n = heap.back();
          heap.pop_back();
          bool moves = false;
          bool forced = false;
          for (const auto &j : list)
            if (j.node == n && j.pin < 0) {
              forced = true;
              moves = value[n] != j.value;
            }
          if (!forced && k.type[n] == 'g') {
            unsigned mask = 0;
            values.clear();
            int m = 0;
            for (int i = k.fanin_start[n]; i < k.fanin_start[n + 1]; i++, m++) {
              values.push_back(value[k.fanin[i]]);
              if (changed[k.fanin[i]] == epoch) mask |= 1u << m;
            }
            for (const auto &j : list)
              if (j.node == n && j.pin >= 0 && values[j.pin] != j.value) mask |= 1u << j.pin;
            moves = mask && depends(functions[k.arg[n]], values, mask);
          }
          if (!moves) continue;
          changed[n] = epoch;
          if (target[n]) {
            hit[f] = 1;
            break;
          }
          for (int i = k.fanout_start[n]; i < k.fanout_start[n + 1]; i++) {
            int x = k.fanout[i];
            if (queued[x] != epoch) {
              queued[x] = epoch;
              heap.push_back(x);
              std::push_heap(heap.begin(), heap.end(), std::greater<int>());
            }
          }
        }
      }
    });
  }
  for (auto &p : pool) p.join();
  std::vector<int> result;
  for (int f = 0; f < fault_count; f++)
    if (hit[f]) result.push_back(f);
  return result;
}

static u64 splitmix(u64 x) {
  x += 0x9e3779b97f4a7c15ULL;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
  return x ^ (x >> 31);
}

static int kind_index(const std::string &name) {
  for (size_t i = 0; i < kinds.size(); i++)
    if (kinds[i].name == name) return (int)i;
  fail("unknown kind " + name);
  return -1;
}

// Commands
int main(int argc, char **argv) {
  std::ios::sync_with_stdio(false);
  if (argc < 3) fail("usage: faultsim MODEL THREADS");
  load_model(argv[1]);
  threads = std::max(1, std::atoi(argv[2]));
  int current = 0, patterns = 0;
  Result result;
  std::string line;
  std::cout << "ready " << fault_count << "\n" << std::flush;
  while (std::getline(std::cin, line)) {
    std::istringstream cmd(line);
    std::string op;
    cmd >> op;
    if (op == "quit") break;
    if (op == "deactivate" || op == "activate") {
      int n;
      cmd >> n;
      for (int i = 0; i < n; i++) {
        int f;
        std::cin >> f;
        active[f] = op == "activate";
      }
      std::getline(std::cin, line);
      std::cout << "ok\n" << std::flush;
    } else if (op == "isolate") {
      // Faults that can change a target strobe of this kind keep their injections in this kind only
      std::string name;
      int n;
      cmd >> name >> n;
      int index = kind_index(name);
      Kind &k = kinds[index];
      std::vector<char> target(k.type.size(), 0);
      for (int i = 0; i < n; i++) {
        int node;
        std::cin >> node;
        target[node] = 1;
      }
      std::getline(std::cin, line);
      std::vector<int> found = isolate(k, target);
      for (int f : found)
        for (size_t other = 0; other < kinds.size(); other++)
          if ((int)other != index) kinds[other].injections[f].clear();
      std::cout << "isolated " << found.size() << "\n";
      for (int f : found) std::cout << f << "\n";
      std::cout << std::flush;
    } else if (op == "activate-all") {
      std::fill(active.begin(), active.end(), 1);
      std::cout << "ok\n" << std::flush;
    } else if (op == "random") {
      // Sources listed after the block number are active-low pulses, at least one of them 0 in each pattern
      std::string name;
      u64 seed, block;
      cmd >> name >> seed >> block;
      current = kind_index(name);
      Kind &k = kinds[current];
      patterns = 64;
      for (int s = 0; s < k.sources; s++) k.source_words[s] = splitmix(splitmix(seed ^ (block << 24)) + (u64)s);
      std::vector<int> pulses;
      int s;
      while (cmd >> s) pulses.push_back(s);
      if (!pulses.empty()) {
        u64 none = ~0ULL;
        for (int p : pulses) none &= k.source_words[p];
        k.source_words[pulses[0]] &= ~none;
      }
      std::cout << "ok\n" << std::flush;
    } else if (op == "patterns") {
      std::string name;
      cmd >> name >> patterns;
      if (patterns < 1 || patterns > 64) fail("block size");
      current = kind_index(name);
      Kind &k = kinds[current];
      std::fill(k.source_words.begin(), k.source_words.end(), 0);
      for (int p = 0; p < patterns; p++) {
        std::getline(std::cin, line);
        if ((int)line.size() != k.sources) fail("pattern width in " + name);
        for (int s = 0; s < k.sources; s++)
          if (line[s] == '1') k.source_words[s] |= 1ULL << p;
      }
      std::cout << "ok\n" << std::flush;
    } else if (op == "dump") {
      Kind &k = kinds[current];
      std::string text(k.sources, '0');
      for (int p = 0; p < patterns; p++) {
        for (int s = 0; s < k.sources; s++) text[s] = (k.source_words[s] >> p) & 1 ? '1' : '0';
        std::cout << text << "\n";
      }
      std::cout << std::flush;
    } else if (op == "good") {
      Kind &k = kinds[current];
      simulate_good(k);
      std::string text(k.strobes.size(), 'X');
      for (int p = 0; p < patterns; p++) {
        for (size_t s = 0; s < k.strobes.size(); s++) {
          int n = k.strobes[s];
          int zero = (k.good0[n] >> p) & 1, one = (k.good1[n] >> p) & 1;
          text[s] = zero && !one ? '0' : one && !zero ? '1' : 'X';
        }
        std::cout << text << "\n";
      }
      std::cout << std::flush;
    } else if (op == "run") {
      // Drop on detection; report each fault's first pattern in the block and possible detections
      run_block(kinds[current], patterns, result);
      std::ostringstream out;
      int detected = 0, possible = 0;
      std::vector<int> per_pattern(patterns, 0);
      for (int f = 0; f < fault_count; f++) {
        if (result.detected[f]) {
          int p = __builtin_ctzll(result.detected[f]);
          out << "d " << f << " " << p << "\n";
          per_pattern[p]++;
          detected++;
          active[f] = 0;
        } else if (result.possible[f]) {
          out << "p " << f << " " << __builtin_ctzll(result.possible[f]) << "\n";
          possible++;
        }
      }
      std::cout << "result " << detected << " " << possible << "\n" << out.str() << "end\n" << std::flush;
    } else {
      fail("unknown command " + op);
    }
  }
  return 0;
}
