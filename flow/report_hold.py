#!/usr/bin/env python3
"""Hold at the typical corner and hold-buffer area per level"""

import argparse
import json
import os
import subprocess
import sys

MODES = ("func", "shift")

# Hold-buffer budgets, in percent of the level's cell area
BUDGET_PCT = {"atu_port": 8.0, "atu_top": 10.0}
SLVT_LIMIT_PCT = 25.0

# repair_timing names every buffer that it inserts for hold "hold<N>"
HOLD_PREFIX = "hold"

SESSION = r"""
source flow/scripts/platform.tcl
source {cfg}
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {{
  foreach lib [liberty_files TT $vt] {{
    read_liberty $lib
  }}
}}
foreach macro $macros {{
  read_liberty $lib_dir/$macro.lib
}}
{extra_libs}
read_db {database}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The timer sees extracted wires only once they are read back as SPEF;
# without this the report timed pin loads alone, with no wire delay. They are
# read before the constraints, as sign-off reads them, since the port budgets'
# reference registers are picked as the constraints are read.
write_spef {spef}
read_spef {spef}
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built 1
source flow/scripts/shift_case.tcl
read_sdc {sdc}
shift_case_to_flops
set_propagated_clock [all_clocks]

set hold_area 0.0
set hold_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  if {{[$master isBlock] || [regexp {{^(TAPCELL|FILLER|DECAP)}} $name]}} {{
    continue
  }}
  set area [expr {{[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}}]
  set cell_area [expr {{$cell_area + $area}}]
  incr cells
  if {{[string match *_SL $name]}} {{
    incr slvt
  }}
  if {{[string match {prefix}* [$inst getName]]}} {{
    set hold_area [expr {{$hold_area + $area}}]
    incr hold_count
  }}
}}
puts "HOLD_RESULT [list hold_slack_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  hold_buffers $hold_count hold_area_um2 $hold_area cells $cells cell_area_um2 $cell_area slvt_cells $slvt]"
report_checks -path_delay min -group_path_count 3 -digits 1 > {report}
"""


def run_session(args, level, mode, database):
    reports = os.path.join(args.build, level, "reports")
    os.makedirs(reports, exist_ok=True)
    script = SESSION.format(
        cfg=f"flow/{level}.cfg.tcl",
        sdc=f"flow/sdc/{level}.sdc",
        database=database,
        mode=mode,
        prefix=HOLD_PREFIX,
        extra_libs="\n".join(f"read_liberty {path}" for path in args.lib.get(level, [])),
        report=os.path.join(reports, f"hold_typical_{mode}.txt"),
        spef=os.path.join(reports, f"hold_typical_{mode}.spef"),
    )
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "/dev/stdin"]
    result = subprocess.run(command, input=script, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("HOLD_RESULT "):
            words = line.split()[1:]
            return {key: float(value) for key, value in zip(words[0::2], words[1::2])}
    sys.stdout.write(result.stdout[-3000:] + result.stderr[-2000:])
    raise RuntimeError(f"{level} {mode}: the timing session gave no result (exit code {result.returncode})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--database", default="final.odb", help="routed database in each level's folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--lib", action="append", default=[], metavar="LEVEL=FILE",
                        help="extra Liberty for a level, such as a partition's typical view at the top")
    args = parser.parse_args()
    libs = {}
    for item in args.lib:
        level, path = item.split("=", 1)
        libs.setdefault(level, []).append(path)
    args.lib = libs

    failures = []
    rows = []
    for level in args.levels:
        if level not in BUDGET_PCT:
            failures.append(f"{level}: no hold-buffer budget is known for this level")
            continue
        database = os.path.join(args.build, level, args.database)
        if not os.path.isfile(database):
            failures.append(f"{level}: {database} does not exist")
            continue
        figures = {}
        for mode in MODES:
            print(f"report-hold: {level} {mode} at the typical corner, from {database}", flush=True)
            try:
                figures[mode] = run_session(args, level, mode, database)
            except RuntimeError as error:
                failures.append(str(error))
        if len(figures) != len(MODES):
            continue

        cells = figures["func"]
        hold_pct = 100 * cells["hold_area_um2"] / cells["cell_area_um2"]
        slvt_pct = 100 * cells["slvt_cells"] / cells["cells"]
        row = {
            "level": level,
            "database": database,
            "hold_slack_func_ps": figures["func"]["hold_slack_ps"],
            "hold_slack_shift_ps": figures["shift"]["hold_slack_ps"],
            "hold_tns_func_ps": figures["func"]["hold_tns_ps"],
            "hold_tns_shift_ps": figures["shift"]["hold_tns_ps"],
            "hold_buffers": int(cells["hold_buffers"]),
            "hold_area_um2": cells["hold_area_um2"],
            "cell_area_um2": cells["cell_area_um2"],
            "hold_area_pct": hold_pct,
            "hold_budget_pct": BUDGET_PCT[level],
            "slvt_pct": slvt_pct,
        }
        rows.append(row)
        for mode in MODES:
            if row[f"hold_slack_{mode}_ps"] < 0:
                failures.append(f"{level}: hold slack {row[f'hold_slack_{mode}_ps']:.1f} ps at TT in {mode} mode")
        if hold_pct > BUDGET_PCT[level]:
            failures.append(f"{level}: hold buffers take {hold_pct:.2f}% of the cell area, over {BUDGET_PCT[level]}%")
        if slvt_pct > SLVT_LIMIT_PCT:
            failures.append(f"{level}: {slvt_pct:.1f}% of the cells are SLVT, over {SLVT_LIMIT_PCT}%")
        with open(os.path.join(args.build, level, "reports", "hold.json"), "w") as file:
            json.dump(row, file, indent=2)

    print()
    print(f"{'level':10} {'func ps':>8} {'shift ps':>9} {'buffers':>8} {'area um2':>9} "
          f"{'of cells':>9} {'budget':>7} {'SLVT':>6}")
    for row in rows:
        print(f"{row['level']:10} {row['hold_slack_func_ps']:8.1f} {row['hold_slack_shift_ps']:9.1f} "
              f"{row['hold_buffers']:8d} {row['hold_area_um2']:9.2f} {row['hold_area_pct']:8.2f}% "
              f"{row['hold_budget_pct']:6.1f}% {row['slvt_pct']:5.1f}%")
    for failure in failures:
        print(f"report-hold: FAIL {failure}")
    if failures:
        return 1
    print("report-hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
