#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import fnmatch
import re
import sys


def fail(figure):
    print(f"FAILED scan_chains: {figure}")
    sys.exit(1)


def setting(path, key):
    pattern = re.compile(r"^\s*set\s+" + re.escape(key) + r"\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                return found.group(1).strip("{}")
    return None


def read_slice(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number} cannot be read: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail(f"{path}:{number} puts a flop at position {position} of chain {chain}, after {len(members)}")
            members.append(fields[3])
    return chains, {}


def read_top(path):
    chains = {}
    kinds = {}
    lengths = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"^chain (\d+) (\w+) length (\d+) inverting [01]$", line.strip())
            if header:
                chain = int(header.group(1))
                kinds[chain] = header.group(2)
                lengths[chain] = int(header.group(3))
                chains[chain] = []
            elif line.startswith("  ") and chain is not None and len(line.split()) == 1:
                chains[chain].append(line.strip())
            else:
                fail(f"{path}:{number} cannot be read: {line.strip()}")
    for chain, length in lengths.items():
        if len(chains[chain]) != length:
            fail(f"{path} gives chain {chain} a length of {length} but lists {len(chains[chain])} flops")
    return chains, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--format", choices=["slice", "top"], required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fabric-registers")
    arguments = parser.parse_args()

    # Read the chains
    print(f"Reading {arguments.chains}")
    try:
        reader = read_slice if arguments.format == "slice" else read_top
        chains, kinds = reader(arguments.chains)
    except OSError as error:
        fail(f"cannot read {arguments.chains}: {error}")
    if not chains:
        fail(f"{arguments.chains} holds no chain")
    problems = []

    # Count and length
    for chain in sorted(chains):
        kind = f" ({kinds[chain]})" if chain in kinds else ""
        print(f"  chain {chain}{kind}: {len(chains[chain])} flops, last {chains[chain][-1] if chains[chain] else 'none'}")
    if len(chains) != arguments.count:
        problems.append(f"{len(chains)} chains, not {arguments.count}")
    numbers = sorted(chains)
    if numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        problems.append(f"chains are numbered {numbers[0]} to {numbers[-1]} with gaps")
    longest = max(len(members) for members in chains.values())
    if longest > arguments.max_length:
        problems.append(f"a chain of {longest} flops, over {arguments.max_length}")
    if min(len(members) for members in chains.values()) == 0:
        problems.append("an empty chain")
    seen = {}
    for chain, members in chains.items():
        for flop in members:
            if flop in seen:
                problems.append(f"{flop} stands on chains {seen[flop]} and {chain}")
            seen[flop] = chain

    # No chain ends on a synchronizer's first stage
    try:
        sync_pattern = setting(arguments.settings, "scan(sync_first_stage)")
    except OSError as error:
        fail(f"cannot read {arguments.settings}: {error}")
    if not sync_pattern:
        fail(f"{arguments.settings} names no scan(sync_first_stage)")
    print(f"Synchronizer first stages match {sync_pattern}, from {arguments.settings}")
    for chain, members in sorted(chains.items()):
        if members and fnmatch.fnmatchcase(members[-1], sync_pattern):
            problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")

    # One chain holds the hclk flops, and nothing else
    if arguments.fabric_registers:
        print(f"Reading {arguments.fabric_registers}")
        try:
            with open(arguments.fabric_registers) as handle:
                fabric = {line.strip().replace("\\", "") for line in handle if line.strip()}
        except OSError as error:
            fail(f"cannot read {arguments.fabric_registers}: {error}")
        if not fabric:
            fail(f"{arguments.fabric_registers} lists no hclk register")
        fabric_chains = [chain for chain, kind in kinds.items() if kind == "fabric"]
        if len(fabric_chains) != 1:
            problems.append(f"{len(fabric_chains)} chains marked fabric, not 1")
        for chain, members in chains.items():
            on_hclk = sum(1 for flop in members if flop in fabric)
            if chain in fabric_chains and on_hclk != len(members):
                problems.append(f"fabric chain {chain} holds {len(members) - on_hclk} flops that are not on hclk")
            if chain not in fabric_chains and on_hclk:
                problems.append(f"chain {chain} holds {on_hclk} hclk flops")
        missing = fabric - set(seen)
        if missing:
            problems.append(f"{len(missing)} hclk registers are on no chain, such as {sorted(missing)[0]}")
        print(f"  {len(fabric)} hclk registers")

    flops = sum(len(members) for members in chains.values())
    figure = f"{arguments.level} {len(chains)} chains, {flops} flops, longest {longest}"
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{figure}; {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    print(f"PASSED scan_chains: {figure}")


if __name__ == "__main__":
    main()
