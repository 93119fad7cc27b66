#!/usr/bin/env python3
import argparse
import concurrent.futures
import contextlib
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64")
CORNERS = ("SS", "TT", "FF")

# Runs in openroad, one mode and corner a session. Times are printed in ps, areas in um^2.
MEASURE = r"""
set clock_name $::env(CHECK_CLOCK)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CLOCK GATE TEST PINS
# The kit's clock gate has a rising CLK to GCLK arc only in its unconditional arc, which the timer drops
# once a constant makes a conditional arc's condition true, as the shift mode's high test enable does.
# The test pin is held low at the gates alone to keep every arc live; the edge through an open gate is the same.
set gate_test_pins $::env(CHECK_GATE_TEST_PINS)
set test_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $gate_test_pins $master]} {
    foreach pin_name [dict get $gate_test_pins $master] {
      lappend test_pins {*}[get_pins -quiet "[$inst getName]/$pin_name"]
    }
  }
}
if {[llength $test_pins] > 0} {
  set_case_analysis 0 $test_pins
}
read_spef $::env(CHECK_SPEF)

# UTILIZATION
# Cells, taps and macros over the core; fill and decap are left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts [format "measure: utilization %.4f %.1f" [expr {100.0 * $used / ([$core dx] * [$core dy])}] \
  [expr {[$core dx] * [$core dy] / $units / $units}]]

# CLOCK NETWORK
# From the clock port through every cell whose output the timer still counts as clock: buffers,
# inverters, clock gates and muxes. Every pin on these nets is a pin of the tree.
set seen_nets [dict create]
set nets [get_nets [[[$block findBTerm $clock_name] getNet] getName]]
set tree_pins {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set name [get_full_name $net]
    if {[dict exists $seen_nets $name]} {
      continue
    }
    dict set seen_nets $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set nets $next
}

foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  puts "measure: slew [get_full_name $pin] $slew"
}

# REGISTER AND SRAM CLOCK PINS
# Taken from the layout's instances, so that a register the timer misses still counts: the register
# clock pins of each cell's Liberty view, or its LEF clock pins where it has no view. Clock gates are
# part of the tree and no register.
set clock_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $clock_pins $master_name]} {
    set pin_names {}
    set lib_cell [lindex [get_lib_cells -quiet "*/$master_name"] 0]
    if {$lib_cell ne ""} {
      foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
        if {[get_property $lib_pin is_register_clock]} {
          lappend pin_names [get_property $lib_pin name]
        }
      }
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend pin_names [$mterm getName]
        }
      }
    }
    dict set clock_pins $master_name $pin_names
  }

  set kind [expr {[$master isBlock] ? "macro" : "leaf"}]
  set pin_names [dict get $clock_pins $master_name]
  if {$kind eq "macro" && [llength $pin_names] == 0} {
    puts "measure: macro_without_clock [$inst getName] 0"
  }
  # An undriven clock pin has an arrival of zero and no clock, so only a pin that a clock reaches counts.
  foreach pin_name $pin_names {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {[llength $pin] != 1} {
      puts "measure: $kind [$inst getName]/$pin_name none"
    } elseif {[llength [get_property $pin clocks]] == 0} {
      puts "measure: $kind [get_full_name $pin] none"
    } else {
      puts "measure: $kind [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
  }
}
puts "measure: done"
"""


def liberty_files(corner):
    folder = PLATFORM / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} Liberty for corner {corner} in {folder}")
            files.append(found[0])
    files.append(folder / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib")
    files += [folder / f"{macro}.lib" for macro in MACROS]
    return files


def clock_gate_test_pins(files):
    """Clock gate cells of the Liberty files and their test pins, as a Tcl dict."""
    gates = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        if "clock_gating_integrated_cell" not in text:
            continue
        cells = [(match.start(), match.group(1))
                 for match in re.finditer(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', text, re.M)]
        for (start, name), (end, _) in zip(cells, cells[1:] + [(len(text), None)]):
            body = text[start:end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = [(match.start(), match.group(1))
                    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)', body, re.M)]
            gates[name] = sorted({pin for (pin_start, pin), (pin_end, _) in zip(pins, pins[1:] + [(len(body), None)])
                                  if re.search(r"clock_gate_test_pin\s*:\s*true", body[pin_start:pin_end])})
    return " ".join(f"{name} {{{' '.join(pins)}}}" for name, pins in sorted(gates.items()))


def lef_files():
    folder = PLATFORM / "lef"
    files = [folder / "asap7_tech_1x_201209.lef", folder / "asap7sc7p5t_28_L_1x_220121a.lef",
             folder / "asap7sc7p5t_28_SL_1x_220121a.lef"]
    return files + [folder / f"{macro}.lef" for macro in MACROS]


def clock_slew_limit(sdc):
    """The set_max_transition -clock_path value of an SDC, in its units, or None where it sets none."""
    limits = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+(e-?[0-9]+)?", word)]
        if len(values) != 1:
            raise ValueError(f"{sdc}:{number}: unparsed set_max_transition line: {line.strip()}")
        limits.append(float(values[0]))
    return min(limits) if limits else None


def measure(arguments, mode, sdc, corner, folder):
    script = folder / "measure.tcl"
    script.write_text(MEASURE)
    liberty = liberty_files(corner)
    environment = dict(os.environ, CHECK_CLOCK=arguments.clock, CHECK_DEF=str(arguments.def_file),
                       CHECK_SPEF=str(arguments.spef), CHECK_SDC=str(sdc),
                       CHECK_LEFS=" ".join(shlex.quote(str(path)) for path in lef_files()),
                       CHECK_LIBERTY=" ".join(shlex.quote(str(path)) for path in liberty),
                       CHECK_GATE_TEST_PINS=clock_gate_test_pins(liberty))
    log = folder / f"{mode}_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                timeout=arguments.timeout, check=False)
    lines = [line for line in log.read_text().splitlines() if line.startswith("measure: ")]
    if result.returncode != 0 or not lines or lines[-1] != "measure: done":
        tail = "; ".join(log.read_text().strip().splitlines()[-3:])
        raise RuntimeError(f"{mode} {corner}: openroad ended with {result.returncode}: {tail}")
    figures = {"slew": {}, "leaf": {}, "macro": {}, "macro_without_clock": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[1] == "utilization" and len(words) == 4:
            figures["utilization"] = float(words[2])
            figures["core_um2"] = float(words[3])
        elif words[1] in figures and len(words) == 4:
            figures[words[1]][words[2]] = float(words[3]) if re.fullmatch(r"-?[0-9.]+", words[3]) else None
        else:
            raise RuntimeError(f"{mode} {corner}: unparsed line: {line}")
    return figures


def unclocked(mode, corner, what, pins):
    missing = sorted(pin for pin, value in pins.items() if value is None)
    if not missing:
        return []
    names = ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else "")
    return [f"{mode} {corner}: {len(missing)} of {len(pins)} {what} clock pins have no clock arrival: {names}"]


def judge(mode, corner, figures, limit):
    problems = []
    if not figures["leaf"]:
        problems.append(f"{mode} {corner}: the layout has no register")
    problems += unclocked(mode, corner, "register", figures["leaf"])
    problems += unclocked(mode, corner, "SRAM", figures["macro"])
    for name in sorted(figures["macro_without_clock"]):
        problems.append(f"{mode} {corner}: SRAM {name} has no clock pin in its library views")
    arrivals = [value for value in figures["leaf"].values() if value is not None]
    macros = [value for value in figures["macro"].values() if value is not None]
    sram_total = len(figures["macro"]) + len(figures["macro_without_clock"])
    text = (f"{mode} {corner}: registers {len(arrivals)} of {len(figures['leaf'])} measured, "
            f"SRAMs {len(macros)} of {sram_total}")
    if not arrivals:
        print(text)
        return None, problems
    latest, earliest = max(arrivals), min(arrivals)
    mean = sum(arrivals) / len(arrivals)
    summary = {"mean": mean, "skew": latest - earliest}
    text += (f", insertion {earliest:.1f} to {latest:.1f} ps (mean {mean:.1f}), skew {latest - earliest:.1f} ps")
    if macros:
        leads = [mean - value for value in macros]
        text += f", SRAM lead {min(leads):.1f} to {max(leads):.1f} ps on the mean"
    slews = {pin: value for pin, value in figures["slew"].items() if value is not None}
    if not slews:
        problems.append(f"{mode} {corner}: no slew read on the clock tree")
    else:
        worst = max(slews, key=slews.get)
        summary["slew"] = slews[worst]
        text += f", clock slew at most {slews[worst]:.1f} ps ({worst}, {len(slews)} pins)"
        if limit is not None:
            over = sorted((value, pin) for pin, value in slews.items() if value > limit)
            for value, pin in over[-20:]:
                problems.append(f"{mode} {corner}: clock slew {value:.1f} ps at {pin}, over {limit:g}")
            if len(over) > 20:
                problems.append(f"{mode} {corner}: {len(over)} clock pins over {limit:g} ps in all")
    unread = sorted(pin for pin, value in figures["slew"].items() if value is None)
    if unread:
        problems.append(f"{mode} {corner}: no slew at {len(unread)} clock pins, such as {unread[0]}")
    print(text)
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay, clock slew and utilization of the final layout.")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="a mode and its constraints; default every constraints/*.sdc")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default SS, TT and FF")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--logs", type=pathlib.Path, help="folder that keeps the sessions' logs; default a temporary one")
    arguments = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in arguments.sdc) if arguments.sdc else \
        {path.stem: str(path) for path in sorted((ROOT / "constraints").glob("*.sdc"))}
    corners = arguments.corner or list(CORNERS)
    problems = []
    for path in (arguments.def_file, arguments.spef, *map(pathlib.Path, modes.values())):
        if not path.is_file():
            problems.append(f"missing file {path}")
    limits = {}
    if not problems:
        for mode, sdc in modes.items():
            try:
                limits[mode] = clock_slew_limit(pathlib.Path(sdc))
            except ValueError as error:
                problems.append(str(error))

    results = {}
    if not problems:
        keeper = contextlib.nullcontext(arguments.logs) if arguments.logs else \
            tempfile.TemporaryDirectory(prefix="check_clock_")
        with keeper as scratch:
            jobs = {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                for mode, sdc in modes.items():
                    for corner in corners:
                        folder = pathlib.Path(scratch) / f"{mode}_{corner}"
                        folder.mkdir(parents=True, exist_ok=True)
                        jobs[(mode, corner)] = pool.submit(measure, arguments, mode, pathlib.Path(sdc).resolve(),
                                                           corner, folder)
            for (mode, corner), job in jobs.items():
                try:
                    results[(mode, corner)] = job.result()
                except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                    problems.append(str(error))

    summaries = {}
    for (mode, corner), figures in sorted(results.items()):
        summary, found = judge(mode, corner, figures, limits.get(mode))
        problems += found
        if summary:
            summaries[(mode, corner)] = summary
    for mode, limit in limits.items():
        print(f"{mode}: clock slew limit {'none in the SDC' if limit is None else f'{limit:g} ps'}")

    if results:
        first = next(iter(results.values()))
        print(f"utilization {first['utilization']:.1f}% of a {first['core_um2']:.0f} um^2 core")

    for problem in problems:
        print(f"FAIL: {problem}")
    if summaries:
        figure = (f"skew at most {max(summary['skew'] for summary in summaries.values()):.1f} ps, "
                  f"clock slew at most {max(summary.get('slew', 0.0) for summary in summaries.values()):.1f} ps")
    else:
        figure = "none"
    print(f"CHECK clock {'FAIL' if problems else 'PASS'} {figure}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
