#!/usr/bin/env python3
"""Writes doc/timing_notes.rst from the slow and fast data of scripts/timing_notes.tcl."""
import argparse
import re
import textwrap
from pathlib import Path

from clock_report import grid_table

STAGE_FIELDS = ["launch", "clock_to_output", "first_wire", "rest", "cells", "capture", "library",
                "uncertainty", "crpr", "slack", "start", "end"]
BANK_INPUTS = 16 * 74


def read_data(path):
    data = {"banks": {}, "read": {}, "other": {}, "flight": {}, "write": {}, "worst": {}, "hold": {},
            "arrival": {}, "misses": [], "complete": False}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        key = fields[0]
        if key == "end":
            data["complete"] = True
        elif key == "bank":
            number, name, orient, x, y, distance = fields[1:]
            data["banks"][int(number)] = {"name": name, "orient": orient, "x": float(x),
                                          "y": float(y), "distance": float(distance)}
        elif key in ("read", "other", "flight", "write", "worst"):
            values = fields[2:]
            if len(values) != len(STAGE_FIELDS):
                raise ValueError(f"{path}: {key} record with {len(values)} fields: {line!r}")
            row = dict(zip(STAGE_FIELDS, values))
            for name in STAGE_FIELDS[:10]:
                row[name] = float(row[name])
            data[key][int(fields[1])] = row
        elif key == "hold":
            number, group, count, slack, pin = fields[1:]
            data["hold"].setdefault(int(number), {})[group] = (int(count), float(slack), pin)
        elif key == "arrival":
            number, count, *values = fields[1:]
            data["arrival"][int(number)] = (int(count), *map(float, values))
        elif key == "miss":
            data["misses"].append(fields[1])
        elif key in ("design", "corner", "parasitics", "registers"):
            data[key] = fields[1:]
        else:
            raise ValueError(f"{path}: unknown record {line!r}")
    if not data["complete"]:
        raise ValueError(f"{path}: no end record, the run did not finish")
    return data


def wrap(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def short(pin):
    return re.sub(r"\$_[A-Z0-9_]+_(?=/)", "", re.sub(r"^u_combiner\.", "", pin))


def heading(text, rule):
    return [text, rule * len(text), ""]


def check(condition, text):
    if not condition:
        raise ValueError(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("report")
    parser.add_argument("--run", default="", help="run record the database belongs to, e.g. r11")
    parser.add_argument("--bench-log", default="", help="log of the bench's forward run")
    arguments = parser.parse_args()
    try:
        slow, fast = read_data(arguments.slow), read_data(arguments.fast)
        check(slow["corner"][0] == "slow" and fast["corner"][0] == "fast",
              "the data files are not of the slow and the fast corner")
        check(slow["design"] == fast["design"], "the corners read different databases")
        check(not slow["misses"] and not fast["misses"],
              "misses in the data: " + "; ".join(slow["misses"] + fast["misses"]))
        banks = slow["banks"]
        check(len(banks) == 16 and set(banks) == set(fast["banks"]), "the corners list different banks")
        for key in ("read", "other", "flight", "write"):
            check(set(slow[key]) == set(banks), f"{key} paths missing for some banks")
        for key in ("worst", "hold", "arrival"):
            check(set(fast[key]) == set(banks), f"{key} records missing for some banks")
        measured = sum(count for groups in fast["hold"].values() for count, _, _ in groups.values())
        check(measured == BANK_INPUTS, f"hold measured at {measured} SRAM inputs, not {BANK_INPUTS}")
    except (OSError, ValueError) as error:
        raise SystemExit(f"TIMING NOTES FAIL: {error}")

    design = slow["design"][0]
    source = f"run {arguments.run} (``{Path(design).name}``)" if arguments.run else f"``{design}``"
    order = sorted(banks, key=lambda number: -banks[number]["distance"])
    outer_rows = {min(bank["y"] for bank in banks.values()), max(bank["y"] for bank in banks.values())}
    far = [number for number in banks if banks[number]["y"] in outer_rows]

    title = "Accumulate loop and SRAM hold timing"
    out = heading(title, "=")
    out += wrap(
        "The accumulate loop of ``dmap_combiner`` runs from a bank's read, through the 16-to-1 "
        "read crossbar, into the accumulate stage and back into a write of the same bank. Each of "
        "its steps is one ``core_clk`` cycle, so the loop's latency is fixed in cycles and the "
        "place of a bank only shows as slack. This note gives that slack for every bank at SS, "
        "and the hold on every SRAM input at FF, where a late SRAM clock would eat into hold.")
    out += wrap(
        f"This file is generated by ``make timing-notes`` (``scripts/timing_notes.tcl`` and "
        f"``scripts/timing_notes.py``) from {source}, so edit the scripts rather than the file. "
        f"Parasitics: {slow['parasitics'][0]} at SS, {fast['parasitics'][0]} at FF. Times are in "
        "ps, in the ``func`` mode with its derates, and every clock arrival is measured from the "
        "``core_clk`` port.")
    out += wrap(
        "Every path here starts or ends at an SRAM, whose timing comes from the abstract, "
        "typical-only model of ``fakeram_256x64`` (clock to output 218 ps, setup and hold 50 ps, "
        "with the SDC's 10% derate on its cell delays). All the slacks, SRAM clock arrivals and "
        "SRAM delays below are therefore estimates.")

    # Latency
    out += heading("Latency", "-")
    out += wrap(
        "A copy sits in its input register in cycle 0 and reaches issue (ISS) in cycle 3. The "
        "address and control fly to the bank in cycle 4 (FLY), and the SRAM samples them at the "
        "end of it. The read data crosses the crossbar into the read register in cycle 5 (RD). "
        "The sum is formed in cycle 6 (ACC), and from there it is forwarded to any later copy of "
        "the same symbol, so the next copy sees it at cycle 6 against the limit of 7. The write "
        "data flies to the bank in cycle 7 (WB). No path of the loop has a multicycle exception, "
        "so the count holds at every bank as long as the single-cycle paths below meet setup.")
    out += wrap(
        "The count is held in simulation in two places. The concurrent assertion "
        "``a_acc_latency`` in ``dmap_combiner`` requires every issued operation to reach ACC "
        "exactly three cycles after ISS, and the bench's ``forward`` run sends copies of one "
        "symbol 0 to 7 cycles apart without bank conflicts, where ``sym_ready`` must stay high "
        "and every copy must be in the sum. ``make test`` runs the bench.")
    if arguments.bench_log:
        log = Path(arguments.bench_log)
        if log.exists():
            lines = [line for line in log.read_text().splitlines()
                     if re.match(r"(\d+ symbols checked|BENCH (PASS|FAIL)|.*sym_ready low|.*Assertion failed)", line)]
            out += wrap(f"Last lines of the ``forward`` run in ``{log.name}``:")
            out += ["::", ""] + [f"   {line}" for line in lines or ["(no result line)"]] + [""]
        else:
            out += wrap(f"No log of the ``forward`` run was found at ``{log}``.")

    # Setup at SS
    def distance(number):
        return f"{banks[number]['distance']:.1f}"

    out += heading("Read cycle at SS", "-")
    out += wrap(
        "The worst setup path from each bank's clock pin through ``rd_out`` and the crossbar to "
        "the read registers (``acc_read_word``) of both lanes. Banks are listed by the Manhattan "
        "distance from their read pins to the middle of the read registers "
        f"(x = {slow['registers'][0]} um, y = {slow['registers'][1]} um), farthest first. The far "
        "banks are the outer rows, flush with the north and south edges: "
        f"{', '.join(str(number) for number in sorted(far))}. The SRAM clock is the launch "
        "arrival at the bank, the first wire runs from ``rd_out`` to the first cell, and the "
        "crossbar column holds every cell and wire after it.")
    rows = []
    for number in order:
        path = slow["read"][number]
        rows.append([number, distance(number), f"{path['launch']:.1f}", f"{path['clock_to_output']:.1f}",
                     f"{path['first_wire']:.1f}", f"{path['rest']:.1f} ({int(path['cells'])})",
                     f"{path['capture']:.1f}", f"{abs(path['library']):.1f}", f"{path['slack']:.1f}",
                     f"``{short(path['end'])}``"])
    out += grid_table(["bank", "distance (um)", "SRAM clock", "clock to data", "first wire",
                       "crossbar (cells)", "register clock", "setup", "slack", "endpoint"], rows)
    out.append("")

    for kind, title_text, text in (
            ("flight", "Flight cycle at SS",
             "The worst setup path into each bank's address, chip enable and write enable, from "
             "the bank's own registers (``bank_address``, ``bank_enable``, ``bank_write``) through "
             "the input mux in the channel."),
            ("write", "Write data at SS",
             "The worst setup path into each bank's write data, from the sum registers of either "
             "lane (``sum_word``) through the bank's input mux.")):
        out += heading(title_text, "-")
        out += wrap(text + " The SRAM clock is the capture arrival at the bank, and the setup is "
                    "the SRAM's own. The pessimism removed is the common part of the launch and "
                    "capture clock paths.")
        rows = []
        for number in order:
            path = slow[kind][number]
            rows.append([number, distance(number), f"``{short(path['start'])}``", f"{path['launch']:.1f}",
                         f"{path['clock_to_output']:.1f}",
                         f"{path['first_wire'] + path['rest']:.1f} ({int(path['cells'])})",
                         f"{path['capture']:.1f}", f"{abs(path['library']):.1f}", f"{path['crpr']:.1f}",
                         f"{path['slack']:.1f}"])
        out += grid_table(["bank", "distance (um)", "start", "launch clock", "clock to output",
                           "wire and cells", "SRAM clock", "setup", "pessimism removed", "slack"], rows)
        out.append("")

    worst = {kind: min(slow[kind].items(), key=lambda item: item[1]["slack"]) for kind in ("read", "flight", "write")}
    far_read = min(slow["read"][number]["slack"] for number in far)
    farthest = slow["read"][order[0]]
    read_path = farthest["clock_to_output"] + farthest["first_wire"] + farthest["rest"]
    out += wrap(
        f"The worst read-cycle slack at SS is {worst['read'][1]['slack']:.1f} ps (bank "
        f"{worst['read'][0]}), {far_read:.1f} ps over the far banks. On the farthest bank, "
        f"{order[0]}, the read takes {read_path:.1f} ps from the SRAM's clock pin to the read "
        f"register, of which {farthest['first_wire'] + farthest['rest']:.1f} ps are wire and "
        f"crossbar. The worst flight slack is {worst['flight'][1]['slack']:.1f} ps (bank "
        f"{worst['flight'][0]}) and the worst write-data slack {worst['write'][1]['slack']:.1f} ps "
        f"(bank {worst['write'][0]}).")
    other = min(slow["other"].items(), key=lambda item: item[1]["slack"])
    out += wrap(
        f"Over every endpoint that read data reaches, the release's reads included, the worst "
        f"slack from a bank is {other[1]['slack']:.1f} ps, from bank {other[0]} to "
        f"``{short(other[1]['end'])}``.")

    # Hold at FF
    out += heading("SRAM input hold at FF", "-")
    out += wrap(
        f"Hold slack on all {BANK_INPUTS:,} SRAM inputs (per bank 8 address, 64 data, write "
        "enable and chip enable), the worst of each group. The check is the SRAM's 50 ps hold "
        "plus the 8 ps hold uncertainty against the late SRAM clock.")
    rows = []
    for number in sorted(banks):
        groups = fast["hold"][number]
        rows.append([number] + [f"{groups[group][1]:.1f}" for group in ("address", "data", "write", "enable")]
                    + [f"``{short(min(groups.values(), key=lambda item: item[1])[2])}``"])
    out += grid_table(["bank", "address", "data", "write enable", "chip enable", "worst pin"], rows)
    out.append("")

    out += wrap(
        "The worst hold path of each bank, with the early launch clock at its register and the "
        "late clock at the SRAM:")
    rows = []
    for number in sorted(banks):
        path = fast["worst"][number]
        rows.append([number, f"``{short(path['start'])}``", f"{path['launch']:.1f}",
                     f"{path['clock_to_output'] + path['first_wire'] + path['rest']:.1f} ({int(path['cells'])})",
                     f"{path['capture']:.1f}", f"{path['library']:.1f}", f"{abs(path['crpr']):.1f}",
                     f"{path['slack']:.1f}"])
    out += grid_table(["bank", "start", "launch clock", "data path (cells)", "SRAM clock", "hold",
                       "pessimism removed", "slack"], rows)
    out.append("")

    # Arrivals at FF
    out += heading("SRAM clock against the launching flops at FF", "-")
    out += wrap(
        "Late arrival of ``core_clk`` at each SRAM clock pin against the flops that launch into "
        "its inputs: the bank's address, enable, write and select registers and the 128 sum "
        "registers. A positive offset means that the SRAM is clocked after the latest of them, "
        "which gives its inputs setup time and takes the same amount from hold.")
    rows = []
    offsets = []
    for number in sorted(banks):
        count, early_min, early_max, late_min, late_max, sram_early, sram_late = fast["arrival"][number]
        offsets.append(sram_late - late_max)
        rows.append([number, count, f"{early_min:.1f} to {early_max:.1f}", f"{late_min:.1f} to {late_max:.1f}",
                     f"{sram_early:.1f}", f"{sram_late:.1f}", f"{sram_late - late_max:+.1f}"])
    out += grid_table(["bank", "flops", "flops early", "flops late", "SRAM early", "SRAM late",
                       "offset"], rows)
    out.append("")
    hold_worst = min((groups[group][1], number, group) for number, groups in fast["hold"].items()
                     for group in groups)
    out += wrap(
        f"The offsets run from {min(offsets):+.1f} to {max(offsets):+.1f} ps, and the worst hold "
        f"slack at FF is {hold_worst[0]:.1f} ps ({hold_worst[2]} of bank {hold_worst[1]}). The "
        f"paths into the SRAMs keep at least {min(worst['flight'][1]['slack'], worst['write'][1]['slack']):.1f} ps "
        "of setup at SS, so none of them needs a late SRAM clock.")

    Path(arguments.report).write_text("\n".join(out).rstrip("\n") + "\n")
    print(f"TIMING NOTES PASS: {arguments.report} written")


if __name__ == "__main__":
    main()
