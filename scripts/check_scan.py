#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import netlist as reader

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOURS = ("L", "SL", "R")
MARGIN = 128                    # cycles beyond twice the longest chain


def verdict(status, text):
    print(f"CHECK scan {status}: {text}")
    sys.exit(0 if status == "PASS" else 1)


# CHAIN RECORD
def read_record(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] != "chain":
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            index, domain, length, first, last = fields[1:]
            chains[int(index)] = {
                "domain": domain,
                "length": int(length),
                "first": first.replace("\\", ""),
                "last": last.replace("\\", ""),
            }
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def read_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            outputs[found.group(1)] = {
                pin.group(1) for pin in re.finditer(r"PIN (\S+)(.*?)END \1", found.group(2), re.S)
                if re.search(r"DIRECTION OUTPUT", pin.group(2))
            }
    return outputs


# STRUCTURAL TRACE
class Tracer:
    def __init__(self, design):
        self.design = design
        self.enable_nets = self.buffered("scan_en")

    # Nets that carry the port's value, through buffers and pairs of inverters.
    def buffered(self, port):
        nets = {port}
        pending = [(port, 0)]
        inverted = set()
        while pending:
            net, parity = pending.pop()
            for inst, pin in self.design.loads.get(net, []):
                if inst == "port" or pin != "A":
                    continue
                flip = 1 if INVERTER.match(inst.master) else 0
                if not (flip or BUFFER.match(inst.master)):
                    continue
                out = inst.pins.get("Y", [None])[0]
                if out is None or out in nets or out in inverted:
                    continue
                if parity ^ flip:
                    inverted.add(out)
                else:
                    nets.add(out)
                pending.append((out, parity ^ flip))
        return nets

    # Where the scan data on a net goes next: SI pins, or the chain's port
    # through the output gate that scan_en opens.
    def next_steps(self, net, end_net):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, parity, depth = pending.pop()
            if current in seen or depth > 16:
                continue
            seen.add(current)
            if current == end_net:
                found.append(("end", None, parity))
                continue
            for inst, pin in self.design.loads.get(current, []):
                if inst == "port":
                    continue
                if SCAN_FLOP.match(inst.master) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif pin == "A" and (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                    flip = 1 if INVERTER.match(inst.master) else 0
                    pending.append((inst.pins["Y"][0], parity ^ flip, depth + 1))
                elif AND_GATE.match(inst.master) and pin in ("A", "B"):
                    other = inst.pins["B" if pin == "A" else "A"][0]
                    if other in self.enable_nets:
                        pending.append((inst.pins["Y"][0], parity, depth + 1))
        return found

    def clock_root(self, inst):
        net = inst.pins.get("CLK", [None])[0]
        for _ in range(64):
            driver = self.design.drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                return pin
            if CLOCK_GATE.match(source.master):
                net = source.pins["CLK"][0]
            elif BUFFER.match(source.master) or INVERTER.match(source.master):
                net = source.pins["A"][0]
            else:
                return None
        return None

    def trace(self, index):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in self.design.drivers or end not in self.design.loads:
            return {"fault": f"ports {start} or {end} are missing"}
        flops = []
        visited = set()
        parity = 0
        net = start
        while True:
            steps = self.next_steps(net, end)
            where = f"after {flops[-1].name}" if flops else f"at {start}"
            if not steps:
                return {"fault": f"chain cut {where}, flop {len(flops)}: the data reaches no SI pin and not {end}",
                        "length": len(flops)}
            if len(steps) > 1:
                names = ", ".join("the port" if kind == "end" else inst.name for kind, inst, _ in steps[:4])
                return {"fault": f"chain forks {where}, flop {len(flops)}: it reaches {names}",
                        "length": len(flops)}
            kind, inst, flip = steps[0]
            parity ^= flip
            if kind == "end":
                break
            if inst.name in visited:
                return {"fault": f"chain loops back to {inst.name}", "length": len(flops)}
            visited.add(inst.name)
            flops.append(inst)
            parity ^= 1
            net = inst.pins["QN"][0]
        domains = sorted({str(self.clock_root(flop)) for flop in flops})
        return {
            "length": len(flops),
            "inverted": bool(parity),
            "first": flops[0].name if flops else None,
            "last": flops[-1].name if flops else None,
            "domains": domains,
        }


# CELL MODELS
# The kit ships models of its R cells only, so the L and SL cells get renamed
# copies. Their primitives are guarded by the kit's own ifdefs, so repeating
# the files defines each once. Only the flavours in the netlist are written,
# which keeps the build small.
def write_models(path, kit_dir, design):
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        raise FileNotFoundError(f"no cell models in {kit_dir}")
    used = {found.group(1) for found in (re.search(r"_ASAP7_75t_(\w+)$", inst.master)
                                         for inst in design.instances) if found}
    modeled = set()
    with open(path, "w") as handle:
        for flavour in (name for name in FLAVOURS if name in used):
            for kit_file in kit_files:
                with open(kit_file) as source:
                    text = source.read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                handle.write(text)
                handle.write("\n")
                modeled.update(re.findall(r"^module (\S+)\s*\(", text, re.M))
        empty = sorted({inst.master for inst in design.instances
                        if reader.PHYSICAL.match(inst.master) and not inst.pins} - modeled)
        for master in empty:
            handle.write(f"module {master} ();\nendmodule\n")
        modeled.update(empty)
    return modeled


# BENCH
def write_bench(path, design, chains, cycles):
    connections = []
    for name, (direction, width) in sorted(design.ports.items()):
        if direction == "output":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name in ("clk", "pclk"):
            connections.append(f".{name}({name})")
        elif name in ("rst_n", "presetn", "scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}({width}'d0)")
    ports = ",\n    ".join(connections)
    width = len(chains)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;
  logic [31:0] state [{width}];

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Shift mode as the tester holds it: both resets released, scan_en and
  // test_mode high, every functional input low.
  lubin_nlec dut (
    {ports}
  );

  // A bit is sampled and the next one applied 1 ns into each cycle, so cycle
  // k shows the chain after k rising edges.
  initial begin
    for (int chain = 0; chain < {width}; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1);
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < {width}; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
      end
      $display("SHIFT %0d %b %b", cycle, scan_out, {{{", ".join(f"state[{i}][0]" for i in reversed(range(width)))}}});
      scan_in = {{{", ".join(f"state[{i}][0]" for i in reversed(range(width)))}}};
      #10;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    try:
        chains = read_record(args.chains)
        design = reader.read(args.netlist)
        outputs = read_outputs(args.lef)
    except (OSError, ValueError, reader.NetlistError) as error:
        verdict("FAIL", f"cannot read the inputs: {error}")

    design.index(lambda master: outputs.get(master, set()))
    unknown = sorted({inst.master for inst in design.instances if inst.master not in outputs})
    if unknown:
        verdict("FAIL", f"cells with no LEF view: {', '.join(unknown[:5])}")

    if sorted(chains) != list(range(len(chains))):
        verdict("FAIL", f"{args.chains} numbers its chains {sorted(chains)}")
    for port in ("scan_in", "scan_out"):
        if design.ports.get(port, (None, 0))[1] != len(chains):
            verdict("FAIL", f"{args.chains} lists {len(chains)} chains, the netlist's {port} has "
                            f"{design.ports.get(port, (None, 0))[1]} bits")
    tracer = Tracer(design)
    traces = {index: tracer.trace(index) for index in sorted(chains)}

    models = os.path.join(args.out, "cells.v")
    try:
        modeled = write_models(models, args.kit_models, design)
    except OSError as error:
        verdict("FAIL", f"cannot write the cell models: {error}")
    modeled.update(re.sub(r"\.\w+$", "", os.path.basename(path)) for path in args.macro_models)
    missing = sorted({inst.master for inst in design.instances} - modeled)
    if missing:
        verdict("FAIL", f"cells with no simulation model: {', '.join(missing[:5])}")

    # A chain's pattern is every bit applied early enough to come out: the run
    # less the chain's length, which leaves it longer than the chain.
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MARGIN
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, design, chains, cycles)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [models, *args.macro_models, args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "trace.json"), "w") as handle:
        scan_flops = sum(1 for inst in design.instances if SCAN_FLOP.match(inst.master))
        json.dump({"netlist": args.netlist, "cycles": cycles, "scan_flops": scan_flops,
                   "record": chains, "trace": traces}, handle, indent=1)
    print(f"scan: {len(chains)} chains traced in {args.netlist}, bench of {cycles} cycles written")


# JUDGEMENT
def read_log(path, width, cycles):
    streams_in = [[] for _ in range(width)]
    streams_out = [[] for _ in range(width)]
    ended = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("SHIFT"):
                continue
            fields = line.split()
            if fields == ["SHIFT", "END"]:
                ended = True
                continue
            if len(fields) != 4 or len(fields[2]) != width or len(fields[3]) != width:
                raise ValueError(f"cannot read {line.strip()!r}")
            if int(fields[1]) != len(streams_in[0]):
                raise ValueError(f"cycle {fields[1]} is out of order")
            for chain in range(width):
                streams_out[chain].append(fields[2][width - 1 - chain])
                streams_in[chain].append(fields[3][width - 1 - chain])
    if not ended or len(streams_in[0]) != cycles:
        raise ValueError(f"the simulation stopped after {len(streams_in[0])} of {cycles} cycles")
    return streams_in, streams_out


# The delay and polarity at which the applied stream leaves the chain whole.
def measure(bits_in, bits_out):
    applied = "".join(bits_in)
    complement = applied.translate(str.maketrans("01", "10"))
    seen = "".join(bits_out)
    unknown = max((k for k, bit in enumerate(seen) if bit not in "01"), default=-1)
    for delay in range(unknown + 1, len(seen) // 2 + 1):
        window = seen[delay:]
        if window == applied[:len(window)]:
            return delay, False, len(window)
        if window == complement[:len(window)]:
            return delay, True, len(window)
    return None, None, 0


def judge(args):
    try:
        with open(os.path.join(args.out, "trace.json")) as handle:
            prepared = json.load(handle)
        with open(args.status) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError) as error:
        verdict("FAIL", f"no simulation to judge: {error}")
    record = {int(key): value for key, value in prepared["record"].items()}
    traces = {int(key): value for key, value in prepared["trace"].items()}
    width = len(record)
    if status != 0:
        verdict("FAIL", f"the simulator exited with {status}; see {args.log}")
    try:
        streams_in, streams_out = read_log(args.log, width, prepared["cycles"])
    except (OSError, ValueError) as error:
        verdict("FAIL", f"cannot read the simulation log {args.log}: {error}")

    faults = []
    rows = []
    for index in range(width):
        chain = record[index]
        trace = traces[index]
        delay, inverted, compared = measure(streams_in[index], streams_out[index])
        first_known = next((k for k, bit in enumerate(streams_out[index]) if bit in "01"), None)
        polarity = "-" if trace.get("inverted") is None else ("inverted" if trace["inverted"] else "true")
        seen = "-" if inverted is None else ("inverted" if inverted else "true")
        rows.append((index, chain["domain"], chain["length"], trace.get("length", "-"), polarity,
                     "-" if delay is None else delay, seen, compared, "-" if first_known is None else first_known))
        if "fault" in trace:
            faults.append(f"chain {index}: {trace['fault']}")
        else:
            if trace["length"] != chain["length"]:
                faults.append(f"chain {index}: the netlist holds {trace['length']} flops, the record {chain['length']}")
            if trace["first"] != chain["first"] or trace["last"] != chain["last"]:
                faults.append(f"chain {index}: runs from {trace['first']} to {trace['last']}, "
                              f"the record from {chain['first']} to {chain['last']}")
            if trace["domains"] != [chain["domain"]]:
                faults.append(f"chain {index}: clocked by {', '.join(trace['domains'])}, the record says {chain['domain']}")
        if delay is None:
            faults.append(f"chain {index}: the pattern never left the chain whole")
            continue
        if delay != chain["length"]:
            faults.append(f"chain {index}: the pattern left after {delay} cycles, the chain has {chain['length']} flops")
        if trace.get("inverted") is not None and inverted != trace["inverted"]:
            faults.append(f"chain {index}: the pattern left {seen}, the netlist gives {polarity}")
        if compared <= chain["length"]:
            faults.append(f"chain {index}: only {compared} bits compared, no more than the chain's length")

    chained = sum(trace.get("length", 0) for trace in traces.values() if "fault" not in trace)
    if all("fault" not in trace for trace in traces.values()) and chained != prepared["scan_flops"]:
        faults.append(f"{prepared['scan_flops'] - chained} of {prepared['scan_flops']} scan flops are on no chain")

    print("chain  clock  record  traced  polarity  delay  seen      compared  first known")
    for row in rows:
        print("{:>5}  {:<5}  {:>6}  {:>6}  {:<8}  {:>5}  {:<8}  {:>8}  {:>11}".format(*row))
    for fault in faults:
        print(f"fault: {fault}")
    lengths = "/".join(str(record[index]["length"]) for index in range(width))
    if faults:
        more = f" ({len(faults) - 1} more faults above)" if len(faults) > 1 else ""
        verdict("FAIL", f"{faults[0]}{more}; chain lengths {lengths}")
    verdict("PASS", f"{width} chains of {lengths} flops shift a {prepared['cycles']}-cycle pattern out whole, "
                    f"each after exactly its length and with the polarity its inversions give")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--kit-models", required=True)
    first.add_argument("--macro-models", nargs="+", default=[])
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
