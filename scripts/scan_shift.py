#!/usr/bin/env python3
"""Scan shift simulation through every chain of one placed level.

Usage: scripts/scan_shift.py LEVEL DATABASE CHAIN_REPORT [--break-chain N]

The placed database is written out as a netlist, every cell flavour is
mapped onto the kit's RVT simulation models (the function is the same), and
Icarus shifts a pseudo-random stream into every chain at once with scan_en
and test_mode high. Each scan_out must repeat its scan_in after exactly as
many cycles as the chain report gives flops, inverted once for each flop,
because the scan flop has only an inverting output. --break-chain N exchanges
the scan inputs of two neighbouring flops of chain N, to show the check fails.
Exits 1 when a chain does not shift, 2 when the check cannot run.
"""

import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x128.v")
# At the top, the slices stand as their RTL, whose scan outputs are tied low;
# their own chains are shifted at the slice's level.
SLICE_RTL = ["lamar_sf_slice.v", "lamar_slice_*.v", "lamar_ecc_*.v", "lamar_fifo.v", "lamar_sram.v",
             "lamar_clock_gate.v"]
EXTRA_CYCLES = 64


def fail(message, status=2):
    print("scan_shift: " + message)
    sys.exit(status)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode


def read_chains(path):
    """Chain number, clock and length, in the order of the report."""
    chains = []
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) domain (\S+) flops (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
            if match:
                number, clock, length, port_in, port_out = match.groups()
                if port_in != number or port_out != number:
                    fail("chain %s uses ports %s and %s" % (number, port_in, port_out))
                chains.append((int(number), clock, int(length)))
    if not chains:
        fail("no chain in %s" % path)
    return chains


def chain_flops(chains_path, chain):
    names = []
    current = None
    with open(chains_path) as report:
        for line in report:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif current == chain and line.strip():
                names.append(line.strip())
    if len(names) < 3:
        fail("chain %d is too short to break" % chain)
    return names[1:3]


def write_netlist(database, netlist, work, swap):
    """Writes the netlist; swap names two flops whose SI nets are exchanged."""
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db %s\n" % database)
        if swap:
            tcl.write("set block [ord::get_db_block]\n")
            tcl.write("set first [[$block findInst {%s}] findITerm SI]\n" % swap[0])
            tcl.write("set second [[$block findInst {%s}] findITerm SI]\n" % swap[1])
            tcl.write("set first_net [$first getNet]\n")
            tcl.write("set second_net [$second getNet]\n")
            tcl.write("$first disconnect\n$second disconnect\n")
            tcl.write("$first connect $second_net\n$second connect $first_net\n")
        tcl.write("write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n" % netlist)
    if run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log")):
        fail("openroad could not write the netlist, see %s" % work)


def map_flavours(netlist, mapped):
    with open(netlist) as source:
        text = source.read()
    text = re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    with open(mapped, "w") as out:
        out.write(text)


def zero_delay_models(work):
    """The kit's models take their inputs through delayed_* nets that only the
    timing checks drive, so the copies here drive them from the pins and
    leave the specify blocks out."""
    copies = []
    for name in CELL_MODELS:
        with open(os.path.join(CELLS, name)) as source:
            text = source.read()

        def drive(match):
            nets = [net.strip() for net in match.group(1).split(",") if "__" not in net]
            if not nets:
                return match.group(0)
            assigns = " ".join("assign %s = %s;" % (net, net[len("delayed_"):]) for net in nets)
            return match.group(0) + "\n\t" + assigns

        text = re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        copy = os.path.join(work, name)
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)
    return copies


def module_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % top, text, re.S)
    if header is None:
        fail("module %s not found" % top)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def write_bench(path, top, ports, chains, seed):
    longest = max(length for _, _, length in chains)
    cycles = longest + EXTRA_CYCLES
    width = max(number for number, _, _ in chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("    reg clk = 1'b0;")
    lines.append("    always #5 clk = ~clk;")
    connections = []
    for name, (direction, bus) in sorted(ports.items()):
        bus = bus or ""
        if direction == "output":
            lines.append("    wire %s %s;" % (bus, name))
        elif name not in ("clk", "clk_reg"):
            lines.append("    reg %s %s;" % (bus, name))
        connections.append("        .%s(%s)" % (name, name))
    if "clk_reg" in ports:
        lines.append("    wire clk_reg = clk;")
    lines.append("    %s dut (\n%s\n    );" % (top, ",\n".join(connections)))
    lines.append("    reg [%d:0] stream_in [0:%d];" % (width - 1, cycles - 1))
    lines.append("    reg [%d:0] stream_out [0:%d];" % (width - 1, cycles - 1))
    lines.append("    integer cycle;")
    lines.append("    integer errors;")
    lines.append("    initial begin")
    for name, (direction, bus) in sorted(ports.items()):
        if direction == "input" and name not in ("clk", "clk_reg"):
            value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "0"
            lines.append("        %s = %s;" % (name, value))
    generator = random.Random(seed)
    for cycle in range(cycles):
        lines.append("        stream_in[%d] = %d'h%x;" % (cycle, width, generator.getrandbits(width)))
    lines.append("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("            scan_in[%d:0] = stream_in[cycle];" % (width - 1))
    lines.append("            @(posedge clk);")
    lines.append("            #1 stream_out[cycle] = scan_out[%d:0];" % (width - 1))
    lines.append("        end")
    lines.append("        errors = 0;")
    for number, clock, length in chains:
        invert = length % 2
        lines.append("        for (cycle = %d; cycle < %d; cycle = cycle + 1) begin" % (length, cycles))
        lines.append("            if (stream_out[cycle - 1][%d] !== (stream_in[cycle - %d][%d] ^ 1'b%d)) begin"
                     % (number, length, number, invert))
        lines.append("                errors = errors + 1;")
        lines.append("                if (errors < 10) $display(\"chain %d: cycle %%0d out %%b, expected %%b\", cycle,"
                     " stream_out[cycle - 1][%d], stream_in[cycle - %d][%d] ^ 1'b%d);"
                     % (number, number, length, number, invert))
        lines.append("            end")
        lines.append("        end")
        lines.append("        $display(\"chain %d (%s): %d flops, %%0d errors so far\", errors);" % (number, clock, length))
    lines.append("        if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("        else $display(\"SCAN SHIFT FAIL: %0d errors\", errors);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[2])
    level, database, chains_path = sys.argv[1:4]
    break_chain = None
    if len(sys.argv) > 5 and sys.argv[4] == "--break-chain":
        break_chain = int(sys.argv[5])
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    for path in [database, chains_path, SRAM_MODEL] + [os.path.join(CELLS, name) for name in CELL_MODELS]:
        if not os.path.exists(path):
            fail("%s is missing" % path)

    suffix = "" if break_chain is None else "_broken"
    work = os.path.join(ROOT, "build", "scan_shift", level + suffix)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(chains_path)
    netlist = os.path.join(work, "netlist.v")
    mapped = os.path.join(work, "netlist_rvt.v")
    swap = chain_flops(chains_path, break_chain) if break_chain is not None else None
    write_netlist(os.path.abspath(database), netlist, work, swap)
    map_flavours(netlist, mapped)

    ports = module_ports(mapped, level)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail("%s has no scan ports" % level)
    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(bench, level, ports, chains, seed=1)

    simulation = os.path.join(work, "scan_shift.vvp")
    models = zero_delay_models(work)
    blocks = []
    if level != "lamar_sf_slice":
        for pattern in SLICE_RTL:
            blocks += sorted(glob.glob(os.path.join(ROOT, "rtl", pattern)))
    if run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, mapped, SRAM_MODEL] + blocks + models,
           os.path.join(work, "iverilog.log")):
        fail("iverilog failed, see %s/iverilog.log" % work)
    log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", simulation], log)
    with open(log) as result:
        text = result.read()
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN SHIFT"):
            print("scan_shift: " + line)
    if "SCAN SHIFT PASS" in text:
        sys.exit(0)
    if "SCAN SHIFT FAIL" in text:
        sys.exit(1)
    fail("the simulation gave no verdict, see %s" % log)


if __name__ == "__main__":
    main()
