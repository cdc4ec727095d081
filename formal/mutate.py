#!/usr/bin/env python3
"""Write a mutated copy of rtl/fre_regs.sv as module fre_regs_mutant."""

import argparse
import sys

SALT_REGISTERS = """\
    if (access_write && salt_address) begin
      salt_word_q <= access_address[7:0];
      salt_data_q <= access_data;
    end
"""

# The sign-off mutant inverts the load condition of salt_data_q alone. salt_word_q keeps its own.
MUTANTS = {
    "salt_data_inverted": """\
    if (access_write && salt_address) begin
      salt_word_q <= access_address[7:0];
    end
    if (!(access_write && salt_address)) begin
      salt_data_q <= access_data;
    end
""",
    "salt_data_late": """\
    if (access_write && salt_address) begin
      salt_word_q <= access_address[7:0];
    end
    if (salt_strobe_q) begin
      salt_data_q <= access_data;
    end
""",
}

# D0 keeps only the data register here, because each salt slice holds its own word number.
D0_SALT_REGISTERS = """\
    if (access_write && salt_address) begin
      salt_data_q <= access_data;
    end
"""

D0_MUTANTS = {
    "d0_salt_data_inverted": """\
    if (!(access_write && salt_address)) begin
      salt_data_q <= access_data;
    end
""",
}

MODULE_LINE = "module fre_regs (\n"


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate.py: {what} found {count} times in the source, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS) + sorted(D0_MUTANTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    text = replace_once(text, MODULE_LINE, "module fre_regs_mutant (\n", "the module line")
    if args.mutant in D0_MUTANTS:
        text = replace_once(text, D0_SALT_REGISTERS, D0_MUTANTS[args.mutant], "D0's salt data register")
    else:
        text = replace_once(text, SALT_REGISTERS, MUTANTS[args.mutant], "the salt register block")

    with open(args.output, "w") as output:
        output.write(f"// {args.source} with mutant {args.mutant}, written by formal/mutate.py\n")
        output.write(text)


if __name__ == "__main__":
    main()
