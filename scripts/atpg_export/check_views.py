#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

PATTERN_RE = re.compile(r"^\s*\d+\s*:\s*([01]+)\s*$")


def fail(message):
    print(f"check_views: {message}", file=sys.stderr)
    sys.exit(2)


def read_view(bench_path, map_path, verilog_path):
    with open(bench_path) as bench:
        outputs = re.findall(r"^OUTPUT\((.+)\)$", bench.read(), re.M)
    inputs, output_ports, constants = [], {}, {}
    with open(map_path) as map_file:
        for line in map_file:
            if line.startswith("#"):
                continue
            role, bench_name, verilog_name, _, _ = line.rstrip("\n").split("\t")
            if role == "input":
                inputs.append(verilog_name)
            elif role == "output":
                output_ports[bench_name] = verilog_name
            elif role in ("constant_0", "constant_1") and verilog_name != "-":
                constants[verilog_name] = role[-1]
    with open(verilog_path) as verilog:
        match = re.search(r"^module (\w+) \(([^)]*)\);", verilog.read(), re.M)
    if not match:
        fail(f"{verilog_path}: no module header")
    ports = [port.strip() for port in match[2].split(",")]
    extra = [port for port in ports
             if port not in inputs and port not in output_ports.values() and port not in constants]
    return match[1], inputs, [output_ports[net] for net in outputs], constants, extra


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}: {result.stderr.strip()[-500:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Compare the BENCH view in quaigh with the cell view in Icarus.")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    module, inputs, outputs, constants, extra = read_view(args.bench, args.map, args.verilog)
    fixed = sorted(constants)
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in inputs) for _ in range(args.patterns)]

    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, "in.test"), "w") as test:
            test.writelines(f"{index + 1}: {pattern}\n" for index, pattern in enumerate(patterns))
        run([args.quaigh, "simulate", "-i", os.path.join(work, "in.test"), "-o", os.path.join(work, "out.test"),
             args.bench])
        with open(os.path.join(work, "out.test")) as result:
            expected = [match[1] for line in result if (match := PATTERN_RE.match(line))]

        with open(os.path.join(work, "in.mem"), "w") as memory:
            memory.writelines(pattern + "\n" for pattern in patterns)
        hookup = ", ".join([f".{port}(pattern[{len(inputs) - 1 - index}])" for index, port in enumerate(inputs)]
                           + [f".{port}(result[{len(outputs) - 1 - index}])" for index, port in enumerate(outputs)]
                           + [f".{port}(fixed[{len(fixed) - 1 - index}])" for index, port in enumerate(fixed)]
                           + [f".{port}(1'b0)" for port in extra])
        with open(os.path.join(work, "tb.v"), "w") as testbench:
            testbench.write(f"""module check_views_tb;
  reg [{len(inputs) - 1}:0] patterns [0:{len(patterns) - 1}];
  reg [{len(inputs) - 1}:0] pattern;
  wire [{len(outputs) - 1}:0] result;
  wire [{max(len(fixed), 1) - 1}:0] fixed;
  integer index;
  {module} view ({hookup});
  initial begin
    $readmemb("{os.path.join(work, 'in.mem')}", patterns);
    for (index = 0; index < {len(patterns)}; index = index + 1) begin
      pattern = patterns[index];
      #1 $display("%b %b", result, fixed);
    end
    $finish;
  end
endmodule
""")
        run(["iverilog", "-o", os.path.join(work, "tb.vvp"), "-s", "check_views_tb",
             os.path.join(work, "tb.v"), args.verilog] + args.model)
        lines = [line.split() for line in run(["vvp", "-n", os.path.join(work, "tb.vvp")]).splitlines()
                 if re.fullmatch(r"[01xz]+ [01xz]+", line)]

    if len(expected) != len(patterns) or len(lines) != len(patterns):
        fail(f"{len(expected)} quaigh and {len(lines)} Icarus results for {len(patterns)} patterns")
    simulated = [line[0] for line in lines]
    mismatches = [(index, bit) for index in range(len(patterns)) for bit in range(len(outputs))
                  if expected[index][bit] != simulated[index][bit]]
    wrong_constants = [(index, bit) for index in range(len(patterns)) for bit in range(len(fixed))
                       if lines[index][1][bit] != constants[fixed[bit]]]
    print(f"{len(patterns)} patterns, {len(inputs)} inputs, {len(outputs)} outputs, {len(mismatches)} mismatching "
          f"bits; {len(fixed)} constant outputs of the cell view, {len(wrong_constants)} bits off their value")
    for index, bit in mismatches[:10]:
        print(f"pattern {index} output {outputs[bit]}: BENCH {expected[index][bit]}, cells {simulated[index][bit]}")
    for index, bit in wrong_constants[:10]:
        print(f"pattern {index} constant output {fixed[bit]}: {constants[fixed[bit]]} in BENCH, "
              f"cells {lines[index][1][bit]}")
    sys.exit(1 if mismatches or wrong_constants else 0)


if __name__ == "__main__":
    main()
