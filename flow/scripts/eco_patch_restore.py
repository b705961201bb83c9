"""Give back their old wires to the nets that the ECO's incremental global route took them from without need.

Usage: eco_patch_restore.py ROUTED_DEF PATCHED_DEF NETS OUT_DEF OUT_NETS

ROUTED_DEF is the routed design before the ECO; PATCHED_DEF the ECO's legalized design (eco_patch_prep.tcl),
whose NETS file lists every net without wires. A listed net keeps its old wires when it has the same pins as
before and every cell on it has the same master, place and orientation; the others go to OUT_NETS, the
patch's nets for eco_patch_route.tcl. The global router of the ECO session drops the wires of every net it
marks dirty, also where the repair tried a change and took it back (run P17: 10,957 nets without wires,
against 2,991 whose pins or cells changed).
"""
import sys


def read_def(path):
    """COMPONENTS as name -> (master, place) and NETS as name -> (pins, entry lines), plus the lines."""
    lines = open(path).read().split('\n')
    components = {}
    nets = {}
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and not line.startswith(' ') and words[0] in ('COMPONENTS', 'NETS'):
            section = words[0]
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == section:
            section = None
        elif section and line.lstrip().startswith('- '):
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
            entry = lines[index:end + 1]
            text = ' '.join(entry).split()
            name = text[1]
            if section == 'COMPONENTS':
                place = None
                for at, word in enumerate(text):
                    if word in ('PLACED', 'FIXED', 'COVER'):
                        place = tuple(text[at:at + 6])
                components[name] = (text[2], place)
            else:
                pins = []
                at = 2
                while at + 3 < len(text) and text[at] == '(':
                    pins.append((text[at + 1], text[at + 2]))
                    at += 4
                nets[name] = (sorted(pins), entry)
            index = end
        index += 1
    return lines, components, nets


def main():
    routed_path, patched_path, nets_path, out_path, out_nets_path = sys.argv[1:6]
    _, old_components, old_nets = read_def(routed_path)
    lines, new_components, new_nets = read_def(patched_path)
    names = [name for name in open(nets_path).read().split() if name]
    restore = {}
    patch = []
    for name in names:
        if name not in new_nets:
            sys.exit(f'{name}: not in {patched_path}')
        old = old_nets.get(name)
        pins = new_nets[name][0]
        same = old is not None and old[0] == pins and any('ROUTED' in line for line in old[1])
        if same:
            for inst, _ in pins:
                if inst == 'PIN':
                    continue
                if inst not in old_components or old_components[inst] != new_components.get(inst):
                    same = False
                    break
        if same:
            restore[name] = old[1]
        else:
            patch.append(name)
    out = []
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and not line.startswith(' ') and words[0] == 'NETS':
            section = 'NETS'
        elif words[:2] == ['END', 'NETS']:
            section = None
        elif section and line.lstrip().startswith('- ') and words[1] in restore:
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
            out.extend(restore[words[1]])
            index = end + 1
            continue
        out.append(line)
        index += 1
    open(out_path, 'w').write('\n'.join(out))
    open(out_nets_path, 'w').write(''.join(name + '\n' for name in patch))
    print(f'{len(restore)} nets take back their old wires, {len(patch)} nets to route')


if __name__ == '__main__':
    main()
