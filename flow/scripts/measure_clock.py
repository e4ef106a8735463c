import argparse
import os
import statistics
import subprocess
import sys

LEAD_LIMIT_NS = 1.0
LEAD_CORNER = "slow"
CROSSING_LIMIT_PS = 150.0
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_clock.tcl")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def cannot_run(reason):
    print(f"FAIL: {reason}")
    sys.exit(2)


def run_corner(arguments, corner, spef):
    environment = dict(os.environ)
    environment.update({
        "MEASURE_DB": os.path.abspath(arguments.database),
        "MEASURE_SDC": os.path.abspath(arguments.sdc),
        "MEASURE_CORNER": corner,
        "MEASURE_SPEF": os.path.abspath(spef) if spef else "",
        "MEASURE_CLOCKS": " ".join(arguments.clocks),
        "MEASURE_LEAD_CLOCK": "" if arguments.lead_clock == "none" else arguments.lead_clock,
        "MEASURE_CROSSING": "" if arguments.crossing == ["none"] else " ".join(arguments.crossing),
    })
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), SCRIPT]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except FileNotFoundError:
        cannot_run("openroad not found")
    except subprocess.TimeoutExpired:
        cannot_run(f"corner {corner}: openroad ran past {arguments.timeout} s")
    lines = result.stdout.splitlines()
    if arguments.log:
        with open(f"{arguments.log}.{corner}.log", "w") as log:
            log.write(result.stdout)
            log.write(result.stderr)
    for line in lines:
        if line.startswith("ERROR "):
            cannot_run(f"corner {corner}: {line[6:]}")
    if result.returncode != 0 or f"DONE {corner}" not in lines:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        cannot_run(f"corner {corner}: openroad exit {result.returncode}: {tail}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        usage="python3 measure_clock.py DATABASE.odb SDC [--spef CORNER=FILE ...] [--corners slow typ fast]")
    parser.add_argument("database")
    parser.add_argument("sdc")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE; placement parasitics where none")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ctl_clk", "tck"])
    parser.add_argument("--lead-clock", default="core_clk", help="clock of the macro clock pins, or none")
    parser.add_argument("--crossing", nargs="+", default=["ctl_clk", "core_clk"], help="FROM TO, or none")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log", default=None, help="stem of one openroad log per corner")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        cannot_run("wrong arguments")
    for path in (arguments.database, arguments.sdc):
        if not os.path.isfile(path):
            cannot_run(f"file not found: {path}")
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            cannot_run(f"SPEF not found: {item}")
        spefs[corner] = path
    if arguments.crossing != ["none"] and len(arguments.crossing) != 2:
        cannot_run("--crossing takes two clock names or none")

    reasons = []
    for corner in arguments.corners:
        lines = run_corner(arguments, corner, spefs.get(corner))
        leaves = {clock: [] for clock in arguments.clocks}
        registers = {}
        macro_pins = []
        unclocked_macro_pins = []
        pairs = []
        pair_count = None
        parasitics = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "LEAF":
                    leaves[fields[1]].append(float(fields[3]))
                elif fields[0] == "REGISTERS":
                    registers[fields[1]] = (int(fields[2]), int(fields[3]))
                elif fields[0] == "MACROPIN":
                    if fields[2] == "none":
                        unclocked_macro_pins.append(fields[1])
                    else:
                        macro_pins.append((float(fields[2]), fields[1]))
                elif fields[0] == "PAIR":
                    pairs.append((float(fields[3]) - float(fields[4]), fields[1], fields[2]))
                elif fields[0] == "PAIRS":
                    pair_count = int(fields[1])
                elif fields[0] == "PARASITICS":
                    parasitics = fields[1]
            except (IndexError, ValueError, KeyError):
                cannot_run(f"corner {corner}: line not read: {line}")
        if parasitics is None:
            cannot_run(f"corner {corner}: no parasitics line")
        print(f"{corner}_parasitics {parasitics}")

        for clock in arguments.clocks:
            values = leaves[clock]
            count, unclocked = registers.get(clock, (0, 0))
            if not values:
                cannot_run(f"corner {corner}: no register of {clock} has a clock arrival")
            print(f"{corner}_{clock}_registers {count} registers")
            print(f"{corner}_{clock}_registers_without_arrival {unclocked} registers")
            print(f"{corner}_{clock}_insertion_min {min(values):.3f} ns")
            print(f"{corner}_{clock}_insertion_mean {statistics.fmean(values):.3f} ns")
            print(f"{corner}_{clock}_insertion_max {max(values):.3f} ns")
            print(f"{corner}_{clock}_skew {max(values) - min(values):.3f} ns")

        if arguments.lead_clock != "none":
            if arguments.lead_clock not in leaves:
                cannot_run(f"lead clock {arguments.lead_clock} is not among --clocks")
            if not macro_pins and not unclocked_macro_pins:
                cannot_run(f"corner {corner}: no RM_IHPSG13_* clock pins found")
            print(f"{corner}_macro_clock_pins {len(macro_pins)} pins")
            print(f"{corner}_macro_clock_pins_without_arrival {len(unclocked_macro_pins)} pins")
            if unclocked_macro_pins:
                reasons.append(f"{corner}: {len(unclocked_macro_pins)} macro clock pins without a "
                               f"{arguments.lead_clock} arrival, first {unclocked_macro_pins[0]}")
            if macro_pins:
                latest, latest_pin = max(macro_pins)
                lead = statistics.fmean(leaves[arguments.lead_clock]) - latest
                print(f"{corner}_macro_clock_max {latest:.3f} ns")
                print(f"{corner}_macro_clock_min {min(macro_pins)[0]:.3f} ns")
                print(f"{corner}_macro_lead {lead:.3f} ns")
                print(f"{corner}_macro_latest_pin {latest_pin}")
                if corner == LEAD_CORNER and lead < LEAD_LIMIT_NS:
                    reasons.append(f"{corner}: macro lead {lead:.3f} ns below {LEAD_LIMIT_NS} ns at {latest_pin}")

        if arguments.crossing != ["none"]:
            if pair_count is None:
                cannot_run(f"corner {corner}: no crossing result")
            from_clock, to_clock = arguments.crossing
            print(f"{corner}_crossing_pairs {len(pairs)} pairs")
            if not pairs:
                reasons.append(f"{corner}: no register pair between {from_clock} and {to_clock}")
            else:
                worst, worst_from, worst_to = max(pairs, key=lambda pair: abs(pair[0]))
                mean = statistics.fmean(pair[0] for pair in pairs)
                crossing_registers = len({pair[1] for pair in pairs})
                print(f"{corner}_crossing_registers {crossing_registers} registers")
                print(f"{corner}_crossing_difference_mean {1000.0 * mean:.1f} ps")
                print(f"{corner}_crossing_difference_worst {1000.0 * worst:.1f} ps")
                print(f"{corner}_crossing_worst_pair {worst_from} {worst_to}")
                if abs(worst) * 1000.0 > CROSSING_LIMIT_PS:
                    reasons.append(f"{corner}: {from_clock} minus {to_clock} insertion {1000.0 * worst:.1f} ps at "
                                   f"{worst_from} and {worst_to}, limit {CROSSING_LIMIT_PS:.0f} ps")

    if arguments.lead_clock != "none" and LEAD_CORNER not in arguments.corners:
        reasons.append(f"macro lead not judged: corner {LEAD_CORNER} not run")
    if reasons:
        print("FAIL: " + "; ".join(reasons))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
