# ==============================================================================
# mode_sdc.py: one mode's constraints written out on the final layout
# ==============================================================================

import argparse
import os
import sys

from openroad import Design, Tech

PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeram_256x128", "fakeregfile_32x46", "fakeram7_256x32"]
CELL_LIBERTY = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                "SEQ_{vt}_SS_nldm_220123.lib"]


def main():
    parser = argparse.ArgumentParser(description="Reads a mode's SDC on the final layout and writes it flat.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hard block inside")
    parser.add_argument("--block-liberty", action="append", default=[], help="timing model of a hard block inside")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Technology, cells and macros at SS
    tech = Tech()
    lef_dir = os.path.join(PLATFORM_DIR, "lef")
    for name in CELL_LEFS + [f"{macro}.lef" for macro in MACROS]:
        tech.readLef(os.path.join(lef_dir, name))
    for lef in arguments.block_lef:
        tech.readLef(lef)
    liberty_dir = os.path.join(PLATFORM_DIR, "lib", "NLDM")
    for vt in ("RVT", "LVT", "SLVT"):
        for pattern in CELL_LIBERTY:
            tech.readLiberty(os.path.join(liberty_dir, "asap7sc7p5t_" + pattern.format(vt=vt)))
    for liberty in [os.path.join(liberty_dir, f"{macro}.lib") for macro in MACROS] + arguments.block_liberty:
        tech.readLiberty(liberty)

    # Layout, parasitics and the mode
    design = Design(tech)
    design.readDef(arguments.def_file)
    # Timing is updated once before write_sdc, which otherwise leaves out the
    # case analysis and the derates.
    commands = [
        f"read_spef {{{arguments.spef}}}",
        "set ::clock_tree_built 1",
        f"read_sdc {{{arguments.sdc}}}",
        "set_propagated_clock [all_clocks]",
        "report_worst_slack -max -digits 3",
        f"write_sdc -no_timestamp {{{arguments.output}}}",
    ]
    for command in commands:
        design.evalTclString(command)

    # The written file must hold every clock, case and derate of the source
    with open(arguments.sdc) as handle:
        source = handle.read()
    with open(arguments.output) as handle:
        written = handle.read()
    problems = []
    for command in ("create_clock", "set_case_analysis", "set_timing_derate"):
        wanted = source.count(command) > 0
        found = written.count(command)
        if wanted and not found:
            problems.append(f"no {command}")
    clocks = written.count("create_clock")
    if clocks != source.count("create_clock"):
        problems.append(f"{clocks} clocks written, {source.count('create_clock')} in the source")
    if problems:
        sys.exit(f"mode_sdc: FAIL {arguments.output}: " + ", ".join(problems))
    print(f"mode_sdc: {arguments.sdc} on {arguments.def_file}: {clocks} clocks, {arguments.output}")


if __name__ == "__main__":
    main()
