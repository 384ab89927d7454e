#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_model.py  Timing models against the block's own timing
#------------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS     = "build/flow/orfs/results/asap7/bpu/base"
VIEWS       = "build/flow/views"
SDC         = "constraints/bpu_func.sdc"
WORK        = "build/checks/model"
SELF_TEST   = "build/checks/model_self_test"
BAD_EDIT    = "tests/cases/model_no_aging.sed"
SESSION     = ["make", "--no-print-directory", "model-session"]
TIMEOUT_S   = 1800

MODELS      = [("bpu_ss_aged.lib", "slow"), ("bpu_ff.lib", "fast")]
PREFIXES    = ["redir_", "upd_", "fetch_", "pred_", "ovr_", "key_"]
PICKS       = 4

# Both sides come from one timer on one database, so a setup or hold
# constraint agrees to the model's five decimals. The model's clock-to-output
# table holds the output driver's library delay at the caller's load alone
# and leaves out the block's own wire to the pin, so at the SDC's 4 fF it
# reads up to 18 ps under the block at SS and 9 ps at FF (r11,
# pred_next_va[26]). Taking out the aging derate moves a setup figure by 6%
# of the cell delay behind the port, at least 5 ps on the checked ports, and
# a clock-to-output figure by 24 to 40 ps.
CHECK_TOLERANCE_PS  = 1.0
OUTPUT_TOLERANCE_PS = 20.0
OUTPUT_LOAD_FF      = 4.0


#------------------------------------------------------------------------------
# Liberty reader
#------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read '{text[position:position + 40]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append((token, text.count("\n", 0, match.start()) + 1))
    return tokens


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        return tokens[position][0]

    def statement(parent):
        name = take()
        token = take()
        if token == ":":
            value = []
            while peek() != ";":
                value.append(take())
            take(";")
            parent.attributes[name] = " ".join(value).strip('"')
            return
        if token != "(":
            raise ValueError(f"line {tokens[position - 1][1]}: cannot read '{name} {token}'")
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, arguments)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [])
    statement(top)
    if position != len(tokens):
        raise ValueError(f"line {tokens[position][1]}: text after the library group")
    return top.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_value(table, load):
    values = numbers(table.attributes["values"][0][0]) if "values" in table.attributes else []
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise ValueError(f"table {table.kind} has no load index")
        return values[0]
    index = numbers(table.attributes["index_1"][0][0])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"table {table.kind} has {len(index)} loads and {len(values)} values")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


# {(port, kind, clock, edge): value} with kind setup, hold or output and
# edge the data edge, and the direction of each port
def model_figures(path):
    library = read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    figures = {}
    directions = {}
    for pin in cells[0].walk("pin"):
        port = pin.arguments[0]
        directions[port] = pin.attributes.get("direction", "")
        for timing in pin.find("timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(
                timing.attributes.get("timing_type"))
            if kind is None:
                continue
            clock = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                load = OUTPUT_LOAD_FF if kind == "output" else 0.0
                figures[(port, kind, clock, edge)] = table_value(table, load)
    return figures, directions


#------------------------------------------------------------------------------
# Block timing
#------------------------------------------------------------------------------
# The session reads the constraints as flow/views.tcl does: scan_en held
# low, and the driving cells kept aside, since the model is defined at an
# ideal input edge and the caller times its own driver.
SESSION_TCL = r"""
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $model_odb
read_spef $model_spef

set ::env(SIGNOFF_ROLE) $model_corner
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_applied
proc set_driving_cell {args} {}
read_sdc $model_sdc
rename set_driving_cell ""
rename set_driving_cell_applied set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set figures [open $model_out.part w]

# Setup and hold: data delay from the port, less the capture clock latency,
# plus the check, the largest over every register that the port reaches
foreach port $model_inputs {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1]
    set found [dict create]
    foreach end $ends {
      if {![$end is_check]} {
        continue
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set data [expr {[ps [$end data_arrival_time]] - $start}]
      set latency [ps [$end target_clk_delay]]
      set check [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$data - $latency + $check}]
      } else {
        set kind hold
        set value [expr {$latency - $data + $check}]
      }
      set key [list $kind [get_name [$end target_clk]]]
      if {![dict exists $found $key] || $value > [dict get $found $key]} {
        dict set found $key $value
      }
    }
    dict for {key value} $found {
      puts $figures [list $port {*}$key $edge $value]
    }
  }
}

# Clock to output: the latest arrival at the port from each launching clock
foreach port $model_outputs {
  foreach edge {rise fall} {
    set found [dict create]
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                   -group_path_count 100 -endpoint_path_count 20] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set clock [get_name $clock]
      set value [ps [$end data_arrival_time]]
      if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
        dict set found $clock $value
      }
    }
    dict for {clock value} $found {
      puts $figures [list $port output $clock $edge $value]
    }
  }
}
close $figures
file rename -force $model_out.part $model_out
"""


def run(command, **options):
    try:
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S, **options)
    except subprocess.TimeoutExpired:
        return subprocess.CompletedProcess(command, 124, "", f"timed out after {TIMEOUT_S} s")
    except OSError as error:
        return subprocess.CompletedProcess(command, 127, "", str(error))


def session_error(result):
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line or "ERROR" in line]
    return (errors[0] if errors else (result.stderr or result.stdout).strip()[-400:]).strip()


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def block_figures(corner, results, sdc, work, inputs, outputs):
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    script = os.path.join(ROOT, work, f"session_{corner}.tcl")
    out = os.path.join(ROOT, work, f"block_{corner}.txt")
    if os.path.exists(out):
        os.remove(out)
    with open(script, "w") as handle:
        handle.write(f"set model_odb     {{{os.path.join(ROOT, results, '6_final.odb')}}}\n")
        handle.write(f"set model_spef    {{{os.path.join(ROOT, results, '6_final.spef')}}}\n")
        handle.write(f"set model_sdc     {{{os.path.join(ROOT, sdc)}}}\n")
        handle.write(f"set model_corner  {corner}\n")
        handle.write(f"set model_out     {{{out}}}\n")
        handle.write(f"set model_inputs  {tcl_list(inputs)}\n")
        handle.write(f"set model_outputs {tcl_list(outputs)}\n")
        handle.write(SESSION_TCL)
    result = run(SESSION + [f"MODEL_CORNER={corner}", f"MODEL_SCRIPT={script}", f"MODEL_LOG=check_model_{corner}"])
    if result.returncode != 0 or not os.path.isfile(out):
        return None, f"timing session failed: {session_error(result)}"
    figures = {}
    with open(out) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                return None, f"cannot read '{line.strip()}' in {out}"
            port, kind, clock, edge, value = words
            figures[(port.strip("{}"), kind, clock, edge)] = float(value)
    return figures, None


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
class Report:
    def __init__(self, prefix=""):
        self.prefix = prefix
        self.failed = 0
        self.lines = []

    def line(self, verdict, item, text):
        self.lines.append((verdict, item, text))
        print(f"{self.prefix}{verdict:<5} {item}: {text}")
        if verdict == "FAIL":
            self.failed += 1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Evenly spaced ports of each prefix and direction that have an arc in the
# model, and the one with the largest figure
def pick_ports(figures, directions):
    picked = {}
    for prefix in PREFIXES:
        for direction, kinds in (("input", ("setup",)), ("output", ("output",))):
            ports = sorted({port for (port, kind, _, _) in figures if kind in kinds and port.startswith(prefix)
                            and directions.get(port) == direction}, key=natural)
            if not ports:
                continue
            chosen = [ports[round(step * (len(ports) - 1) / max(PICKS - 1, 1))] for step in range(PICKS)]
            largest = max(ports, key=lambda port: max(value for (name, kind, _, _), value in figures.items()
                                                      if name == port and kind in kinds))
            picked.setdefault(prefix, [])
            for port in chosen + [largest]:
                if port not in picked[prefix]:
                    picked[prefix].append(port)
    return picked


def compare(model_path, corner, results, sdc, work, report):
    label = f"model {os.path.basename(model_path)}"
    if not os.path.isfile(os.path.join(ROOT, model_path)):
        report.line("FAIL", label, f"no model at {model_path}")
        return
    for name in ("6_final.odb", "6_final.spef"):
        if not os.path.isfile(os.path.join(ROOT, results, name)):
            report.line("FAIL", label, f"no {name} in {results}")
            return
    try:
        model, directions = model_figures(os.path.join(ROOT, model_path))
    except (ValueError, KeyError, IndexError) as error:
        report.line("FAIL", label, f"cannot read {model_path}: {error}")
        return

    picked = pick_ports(model, directions)
    for prefix in PREFIXES:
        if prefix not in picked:
            report.line("FAIL", label, f"no {prefix} port has a setup or clock-to-output arc")
    ports = [port for names in picked.values() for port in names]
    inputs = [port for port in ports if directions[port] == "input"]
    outputs = [port for port in ports if directions[port] == "output"]
    block, error = block_figures(corner, results, sdc, work, inputs, outputs)
    if block is None:
        report.line("FAIL", label, error)
        return

    rows = [f"{'port':<18}{'figure':<8}{'clock':<9}{'edge':<6}{'model ps':>11}{'block ps':>11}{'diff ps':>9}"]
    worst = {"setup": 0.0, "hold": 0.0, "output": 0.0}
    misses = []
    keys = sorted({key for key in list(model) + list(block) if key[0] in ports},
                  key=lambda key: (natural(key[0]), key[1], key[2], key[3]))
    for key in keys:
        port, kind, clock, edge = key
        mine, theirs = model.get(key), block.get(key)
        if mine is None or theirs is None:
            misses.append(f"{port} {kind} {edge} from {clock}: "
                          f"{'no arc in the model' if mine is None else 'no such path in the block'}")
            rows.append(f"{port:<18}{kind:<8}{clock:<9}{edge:<6}"
                        f"{'-' if mine is None else f'{mine:.2f}':>11}{'-' if theirs is None else f'{theirs:.2f}':>11}")
            continue
        difference = mine - theirs
        tolerance = OUTPUT_TOLERANCE_PS if kind == "output" else CHECK_TOLERANCE_PS
        if abs(difference) > abs(worst[kind]):
            worst[kind] = difference
        if abs(difference) > tolerance:
            misses.append(f"{port} {kind} {edge} from {clock}: model {mine:.2f} ps, block {theirs:.2f} ps")
        rows.append(f"{port:<18}{kind:<8}{clock:<9}{edge:<6}{mine:>11.2f}{theirs:>11.2f}{difference:>9.2f}")

    table = os.path.join(work, f"{os.path.splitext(os.path.basename(model_path))[0]}_{corner}.txt")
    with open(os.path.join(ROOT, table), "w") as handle:
        handle.write(f"{model_path} against {results}/6_final.odb at the {corner} corner with {sdc}\n\n")
        handle.write("\n".join(rows) + "\n")

    figures = len(keys)
    summary = (f"{len(ports)} ports, {figures} figures at the {corner} corner, worst difference "
               f"setup {worst['setup']:+.2f}, hold {worst['hold']:+.2f}, clock to output {worst['output']:+.2f} ps "
               f"(tolerance {CHECK_TOLERANCE_PS:g} and {OUTPUT_TOLERANCE_PS:g} ps), table in {table}")
    if misses:
        report.line("FAIL", label, f"{len(misses)} figures off the block's timing; {summary}")
        for miss in misses[:10]:
            print(f"{report.prefix}        {miss}")
    else:
        report.line("PASS", label, summary)


#------------------------------------------------------------------------------
# Self-test
#------------------------------------------------------------------------------
# A model written by flow/views.tcl from the functional SDC with the aging
# derate taken out must fail against the aged block timing
def self_test(results):
    report = Report()
    folder = os.path.join(ROOT, SELF_TEST)
    os.makedirs(folder, exist_ok=True)
    bad_sdc = os.path.join(SELF_TEST, "no_aging.sdc")
    with open(os.path.join(ROOT, SDC)) as handle:
        original = handle.read()
    result = run(["sed", "-f", BAD_EDIT, SDC])
    if result.returncode != 0 or result.stdout == original:
        report.line("FAIL", "model self-test", f"{BAD_EDIT} did not change {SDC}: {result.stderr.strip()[-300:]}")
        return 1
    with open(os.path.join(ROOT, bad_sdc), "w") as handle:
        handle.write(result.stdout)

    model = os.path.join(SELF_TEST, "bpu_ss_aged.lib")
    if os.path.exists(os.path.join(ROOT, model)):
        os.remove(os.path.join(ROOT, model))
    environment = dict(os.environ, VIEW_CORNER="slow", VIEW_OUT=folder, VIEW_SDC=os.path.join(ROOT, bad_sdc))
    result = run(SESSION + ["MODEL_CORNER=slow", f"MODEL_SCRIPT={os.path.join(ROOT, 'flow/views.tcl')}",
                            "MODEL_LOG=check_model_self_test_views"], env=environment)
    if result.returncode != 0 or not os.path.isfile(os.path.join(ROOT, model)):
        report.line("FAIL", "model self-test", f"flow/views.tcl could not write {model}: {session_error(result)}")
        return 1

    inner = Report(prefix="  bad input: ")
    compare(model, "slow", results, SDC, SELF_TEST, inner)
    caught = any(verdict == "FAIL" and "off the block's timing" in text for verdict, _, text in inner.lines)
    report.line("PASS" if caught else "FAIL", "model self-test",
                f"a model written with {BAD_EDIT} applied {'fails' if caught else 'was not caught'}")
    return 0 if caught else 1


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the setup, hold and clock-to-output figures of the "
                                                 "hand-off timing models with the final block's own timing.")
    parser.add_argument("--views", default=VIEWS, help="folder of the models")
    parser.add_argument("--results", default=RESULTS, help="ORFS results folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--sdc", default=SDC, help="functional constraints")
    parser.add_argument("--self-test", action="store_true",
                        help=f"write a model with {BAD_EDIT} applied to the SDC, which must fail")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.results)

    report = Report()
    for name, corner in MODELS:
        compare(os.path.join(args.views, name), corner, args.results, args.sdc, WORK, report)
    print(f"check_model: {report.failed} failed" if report.failed else "check_model: all items passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
