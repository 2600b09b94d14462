import re
import sys

netlist, output, top, *ports = sys.argv[1:]
text = open(netlist).read()

# MODULE HEADER
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit(f'no module {top} in {netlist}')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{netlist}: no port {" ".join(missing)} on {top}')
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
# A removed output is declared a wire, so that the cells driving it keep their net.
for port in ports:
    text, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'\1wire\2' + port + ';', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{netlist}: {port} is not declared an output')

open(output, 'w').write(text)
