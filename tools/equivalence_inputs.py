import argparse
import re
import shutil
from pathlib import Path


def remove_outputs(text, ports):
    """Turns the named output ports of the netlist's module into inner wires."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf"\b{re.escape(port)}\b\s*,?", "", header, count=1)
        if count != 1:
            raise SystemExit(f"port {port} is not in the netlist's port list")
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"port {port} has no output declaration")
    header = re.sub(r",\s*$", "", header)
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--folder", required=True, help="job folder, inputs go below it")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=6)
    args = parser.parse_args()

    inputs = Path(args.folder) / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(remove_outputs(text, args.remove_port))
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages")

    job = Path(args.job).read_text()
    job = job.replace("@TOP@", args.top)
    job = job.replace("@LIBERTY@", ", ".join(f"'{Path(path).resolve()}'" for path in args.liberty))
    job = job.replace("@CLOCKS@", ", ".join(f"'{clock}'" for clock in args.clock))
    job = job.replace("@BUDGET@", str(args.budget))
    job = job.replace("@THREADS@", str(args.threads))
    (Path(args.folder) / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
