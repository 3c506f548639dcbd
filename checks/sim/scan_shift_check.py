#!/usr/bin/env python3
"""Judges a scan shift log against the chains traced in the netlist."""

import argparse
import json
import sys


def read_log(path):
    inputs, outputs = [], []
    chains = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chains":
                chains = int(words[1])
            elif words[0] == "end":
                ended = True
            else:
                inputs.append(words[1])
                outputs.append(words[2])
    return chains, inputs, outputs, ended


def measured_delay(ins, outs, limit):
    """Smallest delay d at which every known output equals the input d cycles before, or its inverse."""
    for delay in range(0, min(limit, len(outs))):
        for polarity in (0, 1):
            known = 0
            good = True
            for cycle in range(delay, len(outs)):
                if outs[cycle] not in "01":
                    continue
                known += 1
                if int(outs[cycle]) != int(ins[cycle - delay]) ^ polarity:
                    good = False
                    break
            if good and known > 32:
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="JSON of scan_chains.py")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = json.load(open(args.chains))
    count, inputs, outputs, ended = read_log(args.log)
    errors = list(netlist.get("errors", []))
    lines = [f"level {netlist['module']}, {len(inputs)} shift cycles",
             "chain length_netlist inverting measured_delay unknown_cycles checked_cycles mismatches result"]
    if not ended:
        errors.append("the shift log has no end line: the simulation stopped early")
    ports = sum(1 for port in netlist["ports"] if port.startswith("scan_in["))
    if count != ports:
        errors.append(f"the log has {count} chains, the netlist {ports} scan_in ports")

    for index in range(count or 0):
        chain = netlist["chains"].get(str(index))
        if chain is None:
            errors.append(f"chain {index}: not traced in the netlist")
            continue
        length = chain["length"]
        polarity = chain["inversions"]
        ins = [line[index] for line in inputs]
        outs = [line[index] for line in outputs]
        if len(outs) < length + 64:
            errors.append(f"chain {index}: {len(outs)} cycles cannot show {length} flops and 64 more")
            continue
        unknown_before = next((c for c, value in enumerate(outs) if value in "01"), len(outs))
        checked = 0
        mismatches = 0
        unknown_after = 0
        for cycle in range(length, len(outs)):
            checked += 1
            if outs[cycle] not in "01":
                unknown_after += 1
            elif int(outs[cycle]) != int(ins[cycle - length]) ^ polarity:
                mismatches += 1
        delay, seen_polarity = measured_delay(ins, outs, len(outs) - 64)
        good = mismatches == 0 and unknown_after == 0 and delay == length and seen_polarity == polarity
        lines.append(f"{index} {length} {'yes' if polarity else 'no'} {delay if delay is not None else '-'} "
                     f"{unknown_before} {checked} {mismatches + unknown_after} {'pass' if good else 'FAIL'}")
        if unknown_after:
            errors.append(f"chain {index}: {unknown_after} unknown outputs after the first {length} cycles")
        if mismatches:
            errors.append(f"chain {index}: {mismatches} outputs differ from the input {length} cycles before")
        if delay != length:
            errors.append(f"chain {index}: data arrives after {delay} cycles, the netlist has {length} flops")
        elif seen_polarity != polarity:
            errors.append(f"chain {index}: polarity differs from the netlist's {polarity} inversions")

    lines += [f"error: {error}" for error in errors]
    lines.append("SCAN SHIFT FAIL" if errors else "SCAN SHIFT PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
