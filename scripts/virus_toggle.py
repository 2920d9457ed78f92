#!/usr/bin/env python3
"""usage: virus_toggle.py RUN [RUN ...]

RUN is a testbench run (virus or workload). Exit status 0 when every run passes,
1 when one fails, 2 when one can't be measured.
"""

import glob
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join("build", "virus_toggle")
BINARY = os.path.join(OUT, "obj", "Vvirus_toggle_dump")
WRAPPER = "scripts/virus_toggle_dump.sv"
TIE_CELLS = os.path.join(OUT, "tie_cells.v")
KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell",
                         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

MATCH = re.compile(r"^virus_toggle_dump\.bench\.dut\.g_tile\[(\d+)\]\.u_tile\.match$")
COUNTER = re.compile(r"^virus_toggle_dump\.bench\.dut\.g_tile\[\d+\]\.u_tile\.u_runs"
                     r"\.g_row\[\d+\]\.g_column\[\d+\]\.value_q$")
CLOCK = "virus_toggle_dump.bench.clk"

# only the tiles' match bits, run registers and the clock are traced
TRACE_CONFIG = """`verilator_config
tracing_off -scope "*"
tracing_on -scope "virus_toggle_dump.bench.dut.g_tile*.u_tile.match"
tracing_on -scope "virus_toggle_dump.bench.dut.g_tile*.u_tile.u_runs.g_row*.g_column*.value_q"
tracing_on -scope "virus_toggle_dump.bench.clk"
"""


class CheckError(Exception):
    pass


def package_value(name):
    with open("rtl/mf_pkg.sv") as handle:
        found = re.search(r"localparam int %s = (\d+);" % name, handle.read())
    if not found:
        raise CheckError("rtl/mf_pkg.sv gives no %s" % name)
    return int(found.group(1))


def sources():
    rtl = sorted(glob.glob("rtl/*.sv"))
    rtl.remove("rtl/mf_pkg.sv")
    return ["rtl/mf_pkg.sv"] + rtl + sorted(glob.glob("tb/models/*.sv")) + [TIE_CELLS, "tb/enschede_mf_tb.sv", WRAPPER]


# build

def build():
    os.makedirs(OUT, exist_ok=True)
    config = os.path.join(OUT, "trace.vlt")
    if not os.path.exists(config) or open(config).read() != TRACE_CONFIG:
        with open(config, "w") as handle:
            handle.write(TRACE_CONFIG)

    # the revision's tie cells take the kit's own models
    with open(KIT_CELLS) as handle:
        models = "".join(re.findall(r"^module TIE(?:HI|LO)x1_ASAP7_75t_R .*?^endmodule\n", handle.read(), re.S | re.M))
    if models.count("endmodule") != 2:
        raise CheckError("%s lacks the tie cells" % KIT_CELLS)
    if not os.path.exists(TIE_CELLS) or open(TIE_CELLS).read() != models:
        with open(TIE_CELLS, "w") as handle:
            handle.write(models)

    files = sources() + [config]
    if os.path.exists(BINARY) and os.path.getmtime(BINARY) > max(os.path.getmtime(path) for path in files):
        return
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--trace", "--trace-max-width", "0",
               "-Mdir", os.path.join(OUT, "obj"), "--top-module", "virus_toggle_dump", config] + sources()
    with open(os.path.join(OUT, "build.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(BINARY):
        raise CheckError("Verilator build failed, see %s/build.log" % OUT)


def simulate(run, log_name, extra):
    log_path = os.path.join(OUT, log_name)
    with open(log_path, "w") as log:
        status = subprocess.call([BINARY, "+test=%s" % run] + extra, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        text = handle.read()
    if status != 0:
        raise CheckError("simulation exited with %d, see %s" % (status, log_path))
    return text


# bench run and its window

def window(run):
    text = simulate(run, "%s_bench.log" % run, [])
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        raise CheckError("bench run %s did not end with BENCH PASS, see %s/%s_bench.log" % (run, OUT, run))
    figures = {}
    for line in lines:
        found = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    names = ("%s_from_ns" % run, "%s_to_ns" % run)
    for name in names:
        if name not in figures:
            raise CheckError("bench run %s printed no FIGURE %s" % (run, name))
    start, end = figures[names[0]], figures[names[1]]
    if end <= start:
        raise CheckError("empty window %d to %d ns" % (start, end))
    return start, end


# dump

def timescale_ps(text):
    found = re.match(r"^\s*(1|10|100)\s*(fs|ps|ns|us)\s*$", text)
    if not found:
        raise CheckError("unread timescale %r" % text)
    unit = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[found.group(2)]
    return int(found.group(1)) * unit


class Activity:
    def __init__(self):
        self.cycles = 0
        self.match_toggles = 0
        self.counter_toggles = 0
        self.counter_changes = 0
        self.worst = [None, None, None]

    def cycle(self, match, bits, changes, sizes):
        self.cycles += 1
        self.match_toggles += match
        self.counter_toggles += bits
        self.counter_changes += changes
        for index, (count, size) in enumerate(zip((match, bits, changes), sizes)):
            share = count / size
            if self.worst[index] is None or share < self.worst[index]:
                self.worst[index] = share


def measure(path, start_ns, end_ns):
    kinds = {}
    scope = []
    clock_code = None
    tick_ps = None
    header = True
    sizes = [0, 0, 0]
    tiles = set()

    state = {}
    sampled = {}
    dirty = set()
    samples = 0
    sample_times = []
    activity = Activity()
    time = None
    clock = None
    clock_fell = False

    def close_step():
        nonlocal samples, clock_fell
        if not clock_fell:
            return
        clock_fell = False
        if time * tick_ps < start_ns * 1000 or time * tick_ps > end_ns * 1000:
            return
        samples += 1
        sample_times.append(time * tick_ps)
        match = bits = changes = 0
        for code in dirty:
            difference = state[code] ^ sampled.get(code, state[code])
            if kinds[code] == "match":
                match += difference.bit_count()
            else:
                bits += difference.bit_count()
                changes += difference != 0
            sampled[code] = state[code]
        dirty.clear()
        if samples > 1:
            activity.cycle(match, bits, changes, sizes)

    def assign(code, value):
        nonlocal clock, clock_fell
        if re.search(r"[xXzZ]", value):
            raise CheckError("%s: unknown value %s on %s" % (path, value, code))
        number = int(value, 2)
        if code == clock_code:
            clock_fell = clock_fell or (clock == 1 and number == 0)
            clock = number
        if code in kinds:
            state[code] = number
            dirty.add(code)
        elif code != clock_code:
            raise CheckError("%s: value for undeclared code %s" % (path, code))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if header:
                words = text.split()
                if words[0] == "$timescale":
                    body = text[len("$timescale"):].replace("$end", "")
                    if not body.strip():
                        body = next(handle).replace("$end", "")
                    tick_ps = timescale_ps(body)
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], ".".join(scope + [words[4]])
                    if name == CLOCK:
                        clock_code = code
                    elif MATCH.match(name):
                        kinds[code] = "match"
                        sizes[0] += width
                        tiles.add(MATCH.match(name).group(1))
                    elif COUNTER.match(name):
                        kinds[code] = "counter"
                        sizes[1] += width
                        sizes[2] += 1
                    else:
                        raise CheckError("%s: signal %s was not asked for" % (path, name))
                elif words[0] == "$enddefinitions":
                    header = False
                elif words[0] in ("$version", "$date", "$comment"):
                    while "$end" not in text:
                        text = next(handle)
                elif words[0] != "$end":
                    raise CheckError("%s line %d: unparsed %r" % (path, number, text))
                continue
            if text[0] == "#":
                if time is not None:
                    close_step()
                time = int(text[1:])
            elif text[0] in "bB":
                value, code = text[1:].split()
                assign(code, value)
            elif text[0] in "01xXzZ":
                assign(text[1:], text[0])
            elif text in ("$dumpvars", "$end", "$dumpall"):
                pass
            else:
                raise CheckError("%s line %d: unparsed %r" % (path, number, text))
    if time is not None:
        close_step()

    expected = len(tiles) * package_value("TILE_BYTES") * package_value("CHUNK_BYTES")
    if tick_ps is None or clock_code is None:
        raise CheckError("%s has no timescale or no clock" % path)
    if len(tiles) != package_value("TILES") or sizes[0] != expected or sizes[2] != expected:
        raise CheckError("%s holds %d match bits and %d run counters of %d tiles, %d each expected" %
                         (path, sizes[0], sizes[2], len(tiles), expected))
    if activity.cycles == 0:
        raise CheckError("%s holds no cycle between %d and %d ns" % (path, start_ns, end_ns))
    period = (sample_times[-1] - sample_times[0]) / activity.cycles
    if sample_times[0] - start_ns * 1000 > 2 * period or end_ns * 1000 - sample_times[-1] > 2 * period:
        raise CheckError("%s covers only %.0f to %.0f ns of the window" %
                         (path, sample_times[0] / 1000, sample_times[-1] / 1000))
    return activity, sizes


# report

def report(run):
    start, end = window(run)
    dump = os.path.join(OUT, "%s.vcd" % run)
    if os.path.exists(dump):
        os.remove(dump)
    simulate(run, "%s_dump.log" % run,
             ["+toggle_dump=%s" % dump, "+toggle_from_ns=%d" % start, "+toggle_to_ns=%d" % end])
    if not os.path.exists(dump):
        raise CheckError("no dump written for %s" % run)
    activity, sizes = measure(dump, start, end)

    totals = (activity.match_toggles, activity.counter_toggles, activity.counter_changes)
    shares = [100.0 * total / (size * activity.cycles) for total, size in zip(totals, sizes)]
    print("%s: %d cycles from %d to %d ns" % (run, activity.cycles, start, end))
    print("%-22s %6s %13s %12s" % ("signals", "count", "toggle share", "worst cycle"))
    for label, size, share, worst in zip(("match bits", "run counter bits", "run counter values"), sizes, shares,
                                         activity.worst):
        print("%-22s %6d %12.2f%% %11.2f%%" % (label, size, share, 100.0 * worst))

    # exact counts, so that no rounding passes a run that missed a bit
    met = totals[0] == sizes[0] * activity.cycles and totals[2] == sizes[2] * activity.cycles
    if met:
        print("TOGGLE PASS %s: every match bit and every run counter toggled in each of %d cycles" %
              (run, activity.cycles))
        return 0
    print("TOGGLE FAIL %s: %.2f%% of match bits and %.2f%% of run counters toggled a cycle, 100%% required" %
          (run, shares[0], shares[2]))
    return 1


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    os.chdir(REPOSITORY)
    status = 0
    try:
        build()
    except Exception as error:
        print("TOGGLE ERROR build: %s" % error)
        return 2
    for run in sys.argv[1:]:
        try:
            status = max(status, report(run))
        except Exception as error:
            print("TOGGLE ERROR %s: %s" % (run, error))
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
