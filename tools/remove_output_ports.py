import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_output_ports.py NETLIST TOP OUTPUT PORT...")
    netlist, top, output, *ports = sys.argv[1:]
    text = open(netlist).read()

    # MODULE HEADER
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"module {top} not found in {netlist}")
    names = [name.strip() for name in found.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found in the header of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = found.span()
    body_end = text.find("endmodule", end)
    body = text[end:body_end]

    # DECLARATIONS
    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire \g<1>" + port + ";", body)
        if count != 1:
            sys.exit(f"output {port} is declared {count} times in {top}")

    text = text[:start] + found.group(1) + kept + found.group(3) + body + text[body_end:]
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
