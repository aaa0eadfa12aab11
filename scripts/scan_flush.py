#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a layout netlist and
check that each scan output returns it after exactly the chain's length."""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

# SDFH flops have only QN, so every flop inverts the shifted bit.
TEMPLATE = """`timescale 1ns/10ps
module scan_flush_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

{declarations}
  logic [CHAINS-1:0] history [CYCLES];
  logic [31:0] state = 32'h1d872b41;
  int errors = 0;

  {top} dut (
{connections}
  );

{clock_toggles}

  initial begin
    {scan_enable} = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        history[cycle][chain] = state[0];
      end
      {scan_in} = history[cycle];
      @(posedge {clock});
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = history[cycle + 1 - LENGTH[chain]][chain] ^ LENGTH[chain][0];
          if ({scan_out}[chain] !== expected) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, {scan_out}[chain], expected);
            errors++;
          end
        end
      end
    end
    if (errors != 0)
      $error("scan flush: %0d wrong bits", errors);
    else
      $display("scan flush: %0d chains passed", CHAINS);
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = {}
    members = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
            chains[current] = int(fields[fields.index("length") + 1])
            members[current] = []
        elif fields:
            members[current].append(fields[0].replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_flush: {path} lists no chains, or not chains 0 to N-1")
    for chain, length in chains.items():
        if length != len(members[chain]):
            sys.exit(f"scan_flush: chain {chain} lists {len(members[chain])} flops for length {length}")
    return chains, members


def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_flush: {netlist} has no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return text, ports


def cell_models(models, work):
    # The kit models only the R flavour. The L and SL cells behave alike, so
    # each model file is copied with their names and without its primitives.
    files = []
    for model in models:
        text = pathlib.Path(model).read_text()
        files.append(str(pathlib.Path(model).resolve()))
        if "_ASAP7_75t_R" not in text:
            continue
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for flavour, name in (("L", "LVT"), ("SL", "SLVT")):
            copy = work / pathlib.Path(model).name.replace("RVT", name)
            copy.write_text(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
            files.append(str(copy.resolve()))
    return files


def break_chain(text, members):
    flop = members[0][len(members[0]) // 2]
    instance = re.search(r"\\" + re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"scan_flush: no instance {flop} in the netlist")
    pins = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", instance.group(1))
    print(f"scan_flush: chain 0 broken at {flop}")
    return text[:instance.start(1)] + pins + text[instance.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--clock", action="append",
                        help="clock that shifts; repeat for each clock domain, the first paces the bench")
    parser.add_argument("--break-chain", action="store_true", help="tie one scan input of chain 0 low")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=FIRST=CHAINS",
                        help="a block instance whose chains, listed in CHAINS, run from port chain FIRST on")
    args = parser.parse_args()

    clocks = args.clock or ["clk_core"]
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains, members = read_chains(args.chains)
    for block in args.block:
        instance, first, path = block.split("=", 2)
        block_chains, block_members = read_chains(path)
        for chain, length in block_chains.items():
            port = int(first) + chain
            if port in chains:
                sys.exit(f"scan_flush: chain {port} of {instance} is already taken")
            chains[port] = length
            members[port] = [f"{instance}/{member}" for member in block_members[chain]]
    if sorted(chains) != list(range(len(chains))):
        sys.exit("scan_flush: the chains with the blocks' are not chains 0 to N-1")
    text, ports = read_ports(args.netlist, args.top)
    if args.break_chain:
        text = break_chain(text, members)
    netlist = work / "netlist.v"
    netlist.write_text(text)

    declarations = []
    connections = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        value = " = '0" if direction == "input" and name not in ("scan_in", "scan_en") else ""
        declarations.append("  " + " ".join(part for part in (kind, width, name) if part) + value + ";")
        connections.append(f"    .{name}({name})")
    bench = TEMPLATE.format(
        chains=len(chains),
        cycles=max(chains.values()) + 64,
        lengths=", ".join(str(chains[chain]) for chain in sorted(chains)),
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        top=args.top,
        clock=clocks[0],
        clock_toggles="\n".join(f"  always #5 {clock} = ~{clock};" for clock in clocks),
        scan_enable="scan_en",
        scan_in="scan_in",
        scan_out="scan_out",
    )
    (work / "scan_flush_tb.sv").write_text(bench)

    files = cell_models(args.models.split(), work) + [str(netlist.resolve()), str((work / "scan_flush_tb.sv").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulate) + [str((work / "files.f").resolve())]
    print("scan_flush: " + " ".join(command))
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "simulate.log").write_text(result.stdout)
    print("\n".join(result.stdout.splitlines()[-15:]))
    passed = result.returncode == 0 and f"scan flush: {len(chains)} chains passed" in result.stdout
    print(f"scan_flush: {'pass' if passed else 'FAIL'}, chains of {', '.join(str(chains[c]) for c in sorted(chains))} flops")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
