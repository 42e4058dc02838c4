# Shared netlist simulation steps

import glob
import os
import re
import subprocess
import sys
import threading
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(TOOLS)
STOCK_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
THRESHOLDS = ("L", "R", "SL")

# Sequential cells written as processes, for Verilator, which does not order the stock
# models' UDP flops against each other and lets shift data race through a chain.
BEHAVIOURAL = {
    "SDFH": "module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
            "  always @(posedge CLK) QN <= SE ? ~SI : ~D;\nendmodule\n",
    "DFFHQN": "module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
              "  always @(posedge CLK) QN <= ~D;\nendmodule\n",
    "ICG": "module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
           "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n",
}


class Runner:
    def __init__(self, name):
        self.name = name
        self.started = time.time()

    def log(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        print(f"{self.name}: FAIL {text}", flush=True)
        print(f"{self.name.upper()} FAIL", flush=True)
        sys.exit(1)

    # Add the common options, parse and make the output folder
    def parse(self, parser):
        parser.add_argument("--limit", type=int, default=3600, help="seconds for each tool")
        arguments = parser.parse_args()
        os.makedirs(arguments.out, exist_ok=True)
        self.started = time.time()
        return arguments

    # Run a tool into its log under a time limit
    def run(self, command, log_path, limit, echo=False):
        started = time.time()
        with open(log_path, "w") as out:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT,
                                       text=True, errors="replace")
            timer = threading.Timer(limit, process.kill)
            timer.start()
            for line in process.stdout:
                out.write(line)
                if echo and line.startswith(self.name):
                    print(line, end="", flush=True)
            process.wait()
            timer.cancel()
        if time.time() - started >= limit:
            self.fail(f"{command[0]} ran past {limit} s, see {log_path}")
        if process.returncode != 0:
            self.fail(f"{command[0]} exited with {process.returncode}, see {log_path}")
        return time.time() - started

    # Run the simulation and return its log and text
    def simulate(self, command, folder, limit):
        log_path = os.path.join(folder, "simulation.log")
        seconds = self.run(command, log_path, limit, echo=True)
        text = open(log_path).read()
        self.log(f"simulated in {seconds:.0f} s, {time.time() - self.started:.0f} s in all")
        return log_path, text

    # Write the kit's cell models in every threshold
    def write_models(self, path, behavioural):
        files = sorted(glob.glob(os.path.join(STOCK_MODELS, "asap7sc7p5t_*_RVT_*.v")))
        if not files:
            self.fail(f"no ASAP7 cell models under {STOCK_MODELS}")
        primitives = {}
        modules = {}
        for name in files:
            text = open(name).read()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
                modules.setdefault(match.group(1), match.group(0))
        with open(path, "w") as out:
            out.write("`timescale 1ns/10ps\n")
            if not behavioural:
                out.write("\n".join(primitives.values()) + "\n")
            for threshold in THRESHOLDS:
                suffix = f"_ASAP7_75t_{threshold}"
                for base, body in modules.items():
                    kind = re.match(r"[A-Z]+", base).group(0)
                    if behavioural and kind in BEHAVIOURAL:
                        out.write(BEHAVIOURAL[kind].format(name=base + suffix))
                    elif behavioural and kind in ("DFFHQ", "DFFLQ", "DFFLQN", "SDFL", "DHL", "DLL", "DFFASRHQN"):
                        continue
                    else:
                        out.write("`celldefine\n" + body.replace("_ASAP7_75t_R", suffix) + "\n`endcelldefine\n")
                for empty in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
                    out.write(f"module {empty}{suffix};\nendmodule\n")
        self.log(f"{len(modules)} cell models in {len(THRESHOLDS)} thresholds written to {path}")
