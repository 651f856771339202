#!/usr/bin/env python3
"""Times every configuration request that the top-level bench's sender gives up.

giveup_probe.py [--rtl DIR] [--tb DIR] [--out DIR] [RUN ...]

The probe copies the bench into OUT, adds counters to the copy and runs it
through the simulator hook of tools/. For each request that the sender gives
up it prints the core cycles since the capture of the last lane word of the
pad after the request, counted as sender rule 4 counts them (every cycle but
those in which config_rsp_valid is high and config_rsp_ready is low), and the
cycles since the sender chose the packet. The copy adds no process and no
object, so every run keeps the random streams of the bench itself.

Packets that a run injects past the sender, and requests whose pad never
reached the link, are listed apart. The probe measures; it judges nothing.
It fails if the copy cannot be made, a run does not end with the bench's
verdict, or a line of the probe does not parse.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

RUNS = ["workload", "backpressure", "gap", "crc", "markers", "skew", "core_reset",
        "lane_reset", "window", "config", "recovery", "order"]

LINK_STATUS = 0x03

BENCH_FILES = ["wcob_bench_pkg.sv", "wcob_lane_driver.sv", "wcob_reference.sv",
               "wcob_sender.sv", "wcob_tb.sv"]


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"giveup_probe: {where}: the text to instrument is found "
                         f"{text.count(old)} times, not once")
    return text.replace(old, new)


def instrument_driver(text):
    text = replace_once(text, "    int flit_count;\n",
                        "    int flit_count;\n"
                        "    int probe_tag[$];\n"
                        "    int probe_flit[$];\n"
                        "    int probe_address[$];\n",
                        "lane driver, members")
    return replace_once(text, """        packet = source.next_packet(link);
        if (packet.present) begin""", """        packet = source.next_packet(link);
        if (packet.present && packet.first[3:0] == TYPE_CONFIG) begin
          probe_tag.push_back(packet.first[23:16]);
          probe_flit.push_back(flit_count);
          probe_address.push_back(packet.first[15:8]);
        end
        if (packet.present) begin""", "lane driver, packet choice")


def instrument_bench(text):
    # capture of each lane word, half a lane cycle after it is driven
    text = replace_once(text, """          word = transmitter[l].next_word(n);
          rx_valid[l][n] <= word[64];
          rx_data[l][n] <= word[63:0];
""", """          word = transmitter[l].next_word(n);
          rx_valid[l][n] <= word[64];
          rx_data[l][n] <= word[63:0];
          if (word[64] && transmitter[l].last_index[n] >= 0) begin
            int f;
            f = transmitter[l].last_index[n];
            if (!probe_words[l].exists(f)) begin
              probe_words[l][f] = 0;
              probe_capture[l][f] = 0.0;
            end
            probe_words[l][f]++;
            if ($realtime + 0.8 > probe_capture[l][f])
              probe_capture[l][f] = $realtime + 0.8;
          end
""", "bench, lane words")
    text = replace_once(text, "  for (genvar l = 0; l < 4; l++) begin : g_link", """  int probe_words [4][int];
  real probe_capture [4][int];
  typedef struct { int tag; int flit; int chosen; int counted; int address; } probe_request_t;
  probe_request_t probe_open [4][$];

  for (genvar l = 0; l < 4; l++) begin : g_link""", "bench, declarations")
    # count before the bench acts on the edge
    text = replace_once(text, """      cycle++;
      sender.tick(cycle);
""", """      cycle++;
      for (int l = 0; l < 4; l++)
        while (transmitter[l].probe_tag.size() > 0) begin
          probe_request_t r;
          r.tag = transmitter[l].probe_tag.pop_front();
          r.flit = transmitter[l].probe_flit.pop_front();
          r.address = transmitter[l].probe_address.pop_front();
          r.chosen = cycle;
          r.counted = -1;
          for (int k = probe_open[l].size() - 1; k >= 0; k--)
            if (probe_open[l][k].tag == r.tag)
              probe_open[l].delete(k);
          probe_open[l].push_back(r);
        end
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < probe_open[l].size(); k++) begin
          int f;
          f = probe_open[l][k].flit + 1;
          if (probe_words[l].exists(f) && probe_words[l][f] >= 4 && probe_capture[l][f] < $realtime) begin
            if (probe_open[l][k].counted < 0)
              probe_open[l][k].counted = 0;
            if (!(config_rsp_valid && !config_rsp_ready))
              probe_open[l][k].counted++;
          end
        end
      if (config_rsp_valid && config_rsp_ready)
        for (int k = 0; k < probe_open[config_rsp_link].size(); k++)
          if (probe_open[config_rsp_link][k].tag == config_rsp_tag) begin
            probe_open[config_rsp_link].delete(k);
            break;
          end
      sender.tick(cycle);
""", "bench, core edge")
    # after the edge: a request the sender no longer holds, and not answered, was given up
    return replace_once(text, """      previous_response_valid = config_rsp_valid;
      previous_response_ready = config_rsp_ready;
      previous_response = response;
""", """      previous_response_valid = config_rsp_valid;
      previous_response_ready = config_rsp_ready;
      previous_response = response;
      for (int l = 0; l < 4; l++)
        for (int k = probe_open[l].size() - 1; k >= 0; k--) begin
          bit held_by_sender;
          held_by_sender = 0;
          foreach (sender.outstanding[l][j])
            if (sender.outstanding[l][j].tag == probe_open[l][k].tag)
              held_by_sender = 1;
          if (!held_by_sender) begin
            $display("PROBE given_up cycle %0d link %0d tag %0d address %0d chosen %0d counted %0d",
                     cycle, l, probe_open[l][k].tag, probe_open[l][k].address, cycle - probe_open[l][k].chosen,
                     probe_open[l][k].counted);
            probe_open[l].delete(k);
          end
        end
""", "bench, after the edge")


PROBE_LINE = re.compile(r"^PROBE given_up cycle (\d+) link (\d) tag (\d+) address (\d+) chosen (\d+) counted (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--out", default="build/checks/giveup_probe")
    parser.add_argument("runs", nargs="*", default=RUNS)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    shutil.rmtree(args.out, ignore_errors=True)
    bench = os.path.join(args.out, "tb")
    os.makedirs(bench)
    for name in BENCH_FILES:
        source = os.path.join(args.tb, name)
        if not os.path.isfile(source):
            raise SystemExit(f"giveup_probe: {source} is missing")
        with open(source) as handle:
            text = handle.read()
        if name == "wcob_lane_driver.sv":
            text = instrument_driver(text)
        elif name == "wcob_tb.sv":
            text = instrument_bench(text)
        with open(os.path.join(bench, name), "w") as handle:
            handle.write(text)

    cells = subprocess.run(["scripts/cell_models.sh", os.path.join(args.out, "cells")], check=True,
                           capture_output=True, text=True).stdout.strip()
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write(f"-f {cells}\n-y tb/models\n-y {args.rtl}\n+libext+.v\n")
        for name in BENCH_FILES:
            handle.write(os.path.join(bench, name) + "\n")

    simulate = os.environ.get("SIM_HOOK", "tools/simulate.sh")
    problems = 0
    print("run           given up  pad seen  fewest counted  chosen  LINK_STATUS fewest  injected  pad never seen")
    for run in args.runs:
        log = os.path.join(args.out, run + ".log")
        with open(log, "w") as handle:
            status = subprocess.run([simulate, files, "wcob_tb", "+test=" + run], stdout=handle,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        verdict = None
        counted = []
        status_reads = []
        injected = 0
        unseen = 0
        with open(log) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("PROBE"):
                    match = PROBE_LINE.match(line)
                    if not match:
                        print(f"giveup_probe: {run}: unparsed line: {line}")
                        problems += 1
                        continue
                    address, chosen, count = int(match.group(4)), int(match.group(5)), int(match.group(6))
                    if chosen == 0:
                        injected += 1
                    elif count < 0:
                        unseen += 1
                    else:
                        counted.append((count, chosen))
                        if address == LINK_STATUS:
                            status_reads.append(count)
                elif line.startswith("BENCH "):
                    verdict = line
        if status != 0 or verdict is None:
            print(f"giveup_probe: {run}: the run gave no verdict (exit {status}, log {log})")
            problems += 1
            continue
        fewest = min(counted) if counted else None
        status_fewest = min(status_reads) if status_reads else "-"
        print(f"{run:13s} {len(counted) + injected + unseen:8d}  {len(counted):8d}  "
              f"{fewest[0] if fewest else '-':>14}  {fewest[1] if fewest else '-':>6}  {status_fewest:>18}  "
              f"{injected:8d}  {unseen:14d}"
              f"{'' if verdict == 'BENCH PASS' else '  ' + verdict}")
    if problems:
        print(f"giveup_probe: {problems} problems", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
