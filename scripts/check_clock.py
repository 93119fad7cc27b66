#!/usr/bin/env python3
import argparse
import concurrent.futures
import contextlib
import gzip
import json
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

if {$::env(CHECK_SLEWS)} {
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    puts "measure: slew [get_full_name $pin] $slew"
  }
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
      puts "measure: $kind [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
}

if {$::env(CHECK_SRAM_INPUTS)} {
  # SRAM INPUT HOLD
  # Every connected input of a macro but its clock, with the slack of its worst hold check.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$mterm getSigType] eq "CLOCK"
          || [$mterm getName] eq "clk"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {[llength $pin] != 1} {
        puts "measure: sram_hold [$inst getName]/[$mterm getName] none"
      } else {
        puts "measure: sram_hold [get_full_name $pin] [get_property $pin slack_min]"
      }
    }
  }

  # HOLD BUFFERS
  source $::env(CHECK_BACKEND)
  report_hold_buffers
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


def without_driving_cells(sdc, copy):
    """A copy of the constraints without their set_driving_cell lines, as the timing views are made."""
    lines = [line for line in sdc.read_text().splitlines() if not re.match(r"\s*set_driving_cell\s", line)]
    copy.write_text("\n".join(lines) + "\n")
    return copy


def number(word):
    """A figure that the timer printed, or None where it has none (unclocked, untimed or infinite)."""
    try:
        value = float(word)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def measure(arguments, session, sdc, folder):
    mode, corner, driven = session
    script = folder / "measure.tcl"
    script.write_text(MEASURE)
    if not driven:
        sdc = without_driving_cells(sdc, folder / f"{mode}_without_driver.sdc")
    liberty = liberty_files(corner)
    environment = dict(os.environ, CHECK_CLOCK=arguments.clock, CHECK_DEF=str(arguments.def_file),
                       CHECK_SPEF=str(arguments.spef), CHECK_SDC=str(sdc),
                       CHECK_LEFS=" ".join(shlex.quote(str(path)) for path in lef_files()),
                       CHECK_LIBERTY=" ".join(shlex.quote(str(path)) for path in liberty),
                       CHECK_GATE_TEST_PINS=clock_gate_test_pins(liberty),
                       CHECK_SLEWS="1" if driven else "0",
                       CHECK_SRAM_INPUTS="1" if driven and mode == arguments.lead_mode else "0",
                       CHECK_BACKEND=str(ROOT / "flow" / "backend.tcl"))
    # The back end's procedures read these when they are sourced.
    environment.update(PLATFORM_DIR=str(PLATFORM), FLOW_DIR=str(arguments.def_file.parent), FLOW_SDC=str(sdc),
                       DESIGN_TOP=environment.get("DESIGN_TOP", ""), THREADS="1")
    log = folder / f"{mode}_{corner}.log"
    with open(log, "w") as output:
        result = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                timeout=arguments.timeout, check=False)
    name = label(session)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("measure: ")]
    if result.returncode != 0 or not lines or lines[-1] != "measure: done":
        tail = "; ".join(text.strip().splitlines()[-3:])
        raise RuntimeError(f"{name}: openroad ended with {result.returncode}: {tail}")
    figures = {"slew": {}, "leaf": {}, "macro": {}, "macro_without_clock": {}, "sram_hold": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[1] == "utilization" and len(words) == 4:
            figures["utilization"] = float(words[2])
            figures["core_um2"] = float(words[3])
        elif words[1] in ("leaf", "macro") and len(words) == 5:
            late, early = number(words[3]), number(words[4])
            figures[words[1]][words[2]] = (late, early) if late is not None and early is not None else None
        elif words[1] in ("leaf", "macro") and words[3:] == ["none"]:
            figures[words[1]][words[2]] = None
        elif words[1] in ("slew", "macro_without_clock", "sram_hold") and len(words) == 4:
            figures[words[1]][words[2]] = number(words[3])
        else:
            raise RuntimeError(f"{name}: unparsed line: {line}")
    if driven and mode == arguments.lead_mode:
        report = re.search(r"^hold buffers: ([0-9]+) in all, ([0-9]+) at SRAM inputs", text, re.M)
        if report is None:
            raise RuntimeError(f"{name}: no hold buffer report")
        figures["hold_buffers"] = (int(report.group(1)), int(report.group(2)))
    return figures


def label(session):
    mode, corner, driven = session
    return f"{mode} {corner}" if driven else f"{mode} {corner} without driver"


def unclocked(name, what, pins):
    missing = sorted(pin for pin, value in pins.items() if value is None)
    if not missing:
        return []
    names = ", ".join(missing[:10]) + (f" and {len(missing) - 10} more" if len(missing) > 10 else "")
    return [f"{name}: {len(missing)} of {len(pins)} {what} clock pins have no clock arrival: {names}"]


def insertion(figures):
    """Register and SRAM clock arrivals of one session, late and early, or None without a register."""
    registers = [value for value in figures["leaf"].values() if value is not None]
    if not registers:
        return None
    late = [value[0] for value in registers]
    early = [value[1] for value in registers]
    mean = sum(late) / len(late)
    srams = {pin.rsplit("/", 1)[0]: {"pin": pin, "late": value[0], "early": value[1], "lead": mean - value[0]}
             for pin, value in figures["macro"].items() if value is not None}
    return {"count": len(registers),
            "late": {"earliest": min(late), "latest": max(late), "mean": mean},
            "early": {"earliest": min(early), "latest": max(early), "mean": sum(early) / len(early)},
            "skew": max(late) - min(late), "srams": srams}


def judge(arguments, session, figures, limit):
    mode, corner, driven = session
    name = label(session)
    problems = []
    if not figures["leaf"]:
        problems.append(f"{name}: the layout has no register")
    problems += unclocked(name, "register", figures["leaf"])
    problems += unclocked(name, "SRAM", figures["macro"])
    for macro in sorted(figures["macro_without_clock"]):
        problems.append(f"{name}: SRAM {macro} has no clock pin in its library views")
    clock = insertion(figures)
    measured = sum(value is not None for value in figures["macro"].values())
    sram_total = len(figures["macro"]) + len(figures["macro_without_clock"])
    text = (f"{name}: registers {clock['count'] if clock else 0} of {len(figures['leaf'])} measured, "
            f"SRAMs {measured} of {sram_total}")
    if clock is None:
        print(text)
        return None, problems
    late, srams = clock["late"], clock["srams"]
    text += (f", insertion {late['earliest']:.1f} to {late['latest']:.1f} ps (mean {late['mean']:.1f}), "
             f"skew {clock['skew']:.1f} ps")
    if not driven:
        text += f", earliest early arrival {clock['early']['earliest']:.1f} ps"
    if srams:
        leads = [sram["lead"] for sram in srams.values()]
        text += f", SRAM lead {min(leads):.1f} to {max(leads):.1f} ps on the mean"
    if not driven:
        print(text)
        return clock, problems

    # SKEW
    if clock["skew"] > arguments.skew_limit:
        problems.append(f"{name}: register skew {clock['skew']:.1f} ps, over {arguments.skew_limit:g}")

    # SLEW
    slews = {pin: value for pin, value in figures["slew"].items() if value is not None}
    if not slews:
        problems.append(f"{name}: no slew read on the clock tree")
    else:
        worst = max(slews, key=slews.get)
        clock["slew"] = slews[worst]
        text += f", clock slew at most {slews[worst]:.1f} ps ({worst}, {len(slews)} pins)"
        if limit is not None:
            over = sorted((value, pin) for pin, value in slews.items() if value > limit)
            for value, pin in over[-20:]:
                problems.append(f"{name}: clock slew {value:.1f} ps at {pin}, over {limit:g}")
            if len(over) > 20:
                problems.append(f"{name}: {len(over)} clock pins over {limit:g} ps in all")
    unread = sorted(pin for pin, value in figures["slew"].items() if value is None)
    if unread:
        problems.append(f"{name}: no slew at {len(unread)} clock pins, such as {unread[0]}")
    print(text)

    # SRAM LEAD
    # Late against late, with the constraints' own driver, as the sign-off times the SRAM paths.
    if srams and mode == arguments.lead_mode:
        bounded = corner == arguments.lead_corner
        low, high = arguments.lead_window
        print(f"{name}: SRAM lead " + ", ".join(f"{macro} {sram['lead']:.1f}" for macro, sram in sorted(srams.items()))
              + (f" ps (bound {low:g} to {high:g})" if bounded else " ps"))
        for macro, sram in sorted(srams.items()):
            if bounded and not low <= sram["lead"] <= high:
                problems.append(f"{name}: SRAM lead {sram['lead']:.1f} ps at {macro}, outside {low:g} to {high:g}")

    # SRAM INPUT HOLD
    if figures["sram_hold"]:
        timed = {pin: value for pin, value in figures["sram_hold"].items() if value is not None}
        if not timed:
            problems.append(f"{name}: no hold check timed at the {len(figures['sram_hold'])} SRAM inputs")
        else:
            worst = min(timed, key=timed.get)
            line = (f"{name}: SRAM-input hold slack at least {timed[worst]:.1f} ps ({worst}, "
                    f"{len(timed)} of {len(figures['sram_hold'])} inputs timed)")
            if "hold_buffers" in figures:
                total, at_srams = figures["hold_buffers"]
                line += f", hold buffers {at_srams} at SRAM inputs of {total} in all"
            print(line)
            clock["sram_hold"] = timed[worst]
    return clock, problems


def write_handoff(path, arguments, clocks):
    """The insertion at the clock pin without a driver, by mode and corner, for the views and the notes."""
    modes = {}
    for (mode, corner, driven), clock in sorted(clocks.items()):
        if driven:
            continue
        rounded = lambda value: round(value, 3)
        modes.setdefault(mode, {})[corner] = {
            "registers": {"count": clock["count"], "skew": rounded(clock["skew"]),
                          "late": {key: rounded(value) for key, value in clock["late"].items()},
                          "early": {key: rounded(value) for key, value in clock["early"].items()}},
            "srams": {macro: {"pin": sram["pin"], "late": rounded(sram["late"]), "early": rounded(sram["early"]),
                              "lead": rounded(sram["lead"])} for macro, sram in sorted(clock["srams"].items())},
        }
    handoff = {
        "clock": arguments.clock,
        "def": str(arguments.def_file),
        "spef": str(arguments.spef),
        "unit": "ps",
        "measured": "rising edge at the clock pin without a driving cell, with the constraints' OCV derates; "
                    "late is arrival_max_rise, early arrival_min_rise; lead is the mean late register arrival "
                    "less the SRAM clock pin's late arrival",
        "modes": modes,
    }
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(handoff, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay, SRAM lead, clock slew and utilization "
                                                 "of the final layout.")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="a mode and its constraints; default every constraints/*.sdc")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default SS, TT and FF")
    parser.add_argument("--clock", default="clk")
    # The specification's register skew budget at both clocks (Speed grade, the register-to-register budget).
    parser.add_argument("--skew-limit", type=float, default=41.0, help="ps, latest less earliest register arrival")
    parser.add_argument("--lead-window", type=float, nargs=2, default=(20.0, 60.0), metavar=("MIN", "MAX"),
                        help="ps, each SRAM clock pin ahead of the mean register arrival")
    parser.add_argument("--lead-mode", default="func", help="mode whose SRAM lead and input hold are reported")
    parser.add_argument("--lead-corner", default="SS", help="corner at which the SRAM lead is bounded")
    parser.add_argument("--handoff", type=pathlib.Path,
                        help="JSON file for the insertion measured at the clock pin without a driver")
    parser.add_argument("--handoff-only", action="store_true",
                        help="measure only without the driver and write the --handoff file; no bound is checked")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--logs", type=pathlib.Path, help="folder that keeps the sessions' logs; default a temporary one")
    arguments = parser.parse_args()
    if arguments.handoff_only and arguments.handoff is None:
        parser.error("--handoff-only needs --handoff")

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

    # One session for each mode and corner as the constraints stand, and one without their driving cells.
    sessions = [(mode, corner, driven) for mode in modes for corner in corners
                for driven in ((False,) if arguments.handoff_only else (True, False))]
    results = {}
    if not problems:
        keeper = contextlib.nullcontext(arguments.logs) if arguments.logs else \
            tempfile.TemporaryDirectory(prefix="check_clock_")
        with keeper as scratch:
            jobs = {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                for session in sessions:
                    mode, corner, driven = session
                    folder = pathlib.Path(scratch) / f"{mode}_{corner}{'' if driven else '_without_driver'}"
                    folder.mkdir(parents=True, exist_ok=True)
                    jobs[session] = pool.submit(measure, arguments, session, pathlib.Path(modes[mode]).resolve(),
                                                folder)
            for session, job in jobs.items():
                try:
                    results[session] = job.result()
                except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
                    problems.append(str(error))

    clocks = {}
    handoff_problems = []
    for session in sorted(results, key=lambda key: (not key[2], key[0], key[1])):
        clock, found = judge(arguments, session, results[session], limits.get(session[0]))
        problems += found
        if not session[2]:
            handoff_problems += found
        if clock:
            clocks[session] = clock
    if not arguments.handoff_only:
        for mode, limit in limits.items():
            print(f"{mode}: clock slew limit {'none in the SDC' if limit is None else f'{limit:g} ps'}")
        if results:
            first = next(iter(results.values()))
            print(f"utilization {first['utilization']:.1f}% of a {first['core_um2']:.0f} um^2 core")

    if arguments.handoff:
        missing = [label(session) for session in sessions if not session[2] and session not in clocks]
        if missing or handoff_problems:
            problems.append(f"hand-off file {arguments.handoff} not written: "
                            f"{', '.join(missing) if missing else 'a session without the driver failed'}")
        else:
            write_handoff(arguments.handoff, arguments, clocks)
            print(f"hand-off file {arguments.handoff}: insertion without the driver for "
                  f"{', '.join(sorted({session[0] for session in sessions}))} at {', '.join(corners)}")

    for problem in problems:
        print(f"FAIL: {problem}")
    driven = [clock for session, clock in clocks.items() if session[2]]
    if arguments.handoff_only:
        print(f"CHECK clock hand-off {'FAIL' if problems else 'PASS'}")
        return 1 if problems else 0
    if driven:
        figure = (f"skew at most {max(clock['skew'] for clock in driven):.1f} ps, "
                  f"clock slew at most {max(clock.get('slew', 0.0) for clock in driven):.1f} ps")
        bounded = clocks.get((arguments.lead_mode, arguments.lead_corner, True))
        if bounded and bounded["srams"]:
            leads = [sram["lead"] for sram in bounded["srams"].values()]
            figure += (f", SRAM lead {min(leads):.1f} to {max(leads):.1f} ps at "
                       f"{arguments.lead_mode} {arguments.lead_corner}")
    else:
        figure = "none"
    print(f"CHECK clock {'FAIL' if problems else 'PASS'} {figure}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
