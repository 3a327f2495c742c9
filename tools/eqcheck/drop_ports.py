#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of the top turned into plain wires."""
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'drop_ports: module {top} not found')
    names = [name.strip() for name in header.group(2).split(',')]
    for port in ports:
        if port not in names:
            sys.exit(f'drop_ports: {top} has no port {port}')
    kept = ', '.join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    body_start = header.start(2) + len(kept)
    end = text.index('endmodule', body_start)
    body = text[body_start:end]
    for port in ports:
        declaration = re.compile(r'\boutput\b(\s+wire)?(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;')
        body, count = declaration.subn(lambda match: 'wire' + (match.group(2) or '') + ' ' + port + ';', body, count=1)
        if count != 1:
            sys.exit(f'drop_ports: no output declaration of {port}')
    return text[:body_start] + body + text[end:]


if __name__ == '__main__':
    if len(sys.argv) < 5:
        sys.exit('usage: drop_ports.py IN.v OUT.v TOP PORT..')
    source, target, top = sys.argv[1:4]
    with open(source) as file:
        text = file.read()
    with open(target, 'w') as file:
        file.write(drop_ports(text, top, sys.argv[4:]))
