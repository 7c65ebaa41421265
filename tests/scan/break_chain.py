#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def written(name):
    return name + " " if name.startswith("\\") else name


def instance_span(text, name):
    match = re.search(r"(?m)^\s*\S+\s+%s\s*\(" % re.escape(written(name)), text)
    if match is None:
        raise SystemExit("instance %s not found" % name)
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.%s\(\s*(\\\S+ |[^()]*?)\s*\)" % pin, text[start:end])
    if match is None:
        raise SystemExit("%s has no pin %s" % (name, pin))
    return start + match.start(1), start + match.end(1), match.group(1)


def reconnect(text, name, pin, net):
    start, end, _ = connection(text, name, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", default="lle_port")
    parser.add_argument("--case", required=True, choices=["cut", "swap", "enable"])
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = scan_shift.Library(scan_shift.read_modules(scan_shift.kit_models(), headers_only=True))
    modules = scan_shift.read_modules([args.netlist])
    library.modules.update(modules)
    chains, problems = scan_shift.trace(scan_shift.Netlist(modules[args.level], library), {})
    chain = next((chain for chain in chains if chain.index == args.chain), None)
    if chain is None or chain.error is not None or problems or len(chain.flops) < 8:
        raise SystemExit("chain %d of the netlist is not whole to begin with" % args.chain)
    flops = chain.flops
    with open(args.netlist) as handle:
        text = handle.read()

    # cut: the middle flop's scan input tied low
    # swap: the scan inputs of two flops a third and two thirds down the chain exchanged
    # enable: the middle flop's scan enable tied low, which only the simulation can see
    middle = len(flops) // 2
    if args.case == "cut":
        text = reconnect(text, flops[middle], "SI", "1'b0")
        print("expect: broken after %s" % flops[middle - 1].lstrip("\\"))
    elif args.case == "swap":
        first, second = len(flops) // 3, 2 * len(flops) // 3
        _, _, net_first = connection(text, flops[first], "SI")
        _, _, net_second = connection(text, flops[second], "SI")
        text = reconnect(text, flops[first], "SI", net_second)
        text = reconnect(text, flops[second], "SI", net_first)
        print("expect: %d scan flops in no chain" % (second - first))
    else:
        text = reconnect(text, flops[middle], "SE", "1'b0")
        print("expect: chain %3d  FAIL" % args.chain)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
