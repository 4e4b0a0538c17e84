"""Gate-level patch for the remote defect indication, in the spare cells' types

The patch follows the synthesized cones of the changed and new registers of eco/rdi_status.patch
(check bit 15 and the event flag of the DS3 engine's check stage, the RDI event's two stages, the
twelve RDI flops of the alarm stage and read data bit 3 of the configuration node), written in
the spare mix. Nets of release 2.1's layout that the patch reads are named by
their function of the registers, and spare_patch.py finds them there by simulation.
"""

LINES = 12
GROUPS = 6
E = 'u_ds3_engine.'
A = 'u_alarm.'
C = 'u_config.'


def equal(bits, value, mask):
    out = mask
    for index, bit in enumerate(bits):
        out &= bit if (value >> index) & 1 else ~bit & mask
    return out


# Nets of the start layout, each as a function of register outputs (r) over the patterns
def function_anchors():
    anchors = {
        # DS3 overhead bit of the byte in the check stage, and its decode
        'OVH': lambda r, m: ovh_value(r, m),
        'OVHN': lambda r, m: ~ovh_value(r, m) & m,
        'XPM': lambda r, m: r(E + 's2_ovh') & equal(r.bus(E + 's2_ovh_blk', 3), 0, m),
        'XPMN': lambda r, m: ~(r(E + 's2_ovh') & equal(r.bus(E + 's2_ovh_blk', 3), 0, m)) & m,
        'INFD': lambda r, m: equal(r.bus(E + 's2_state', 3), 0, m) & ~equal(r.bus(E + 's2_mode', 2), 2, m) & m,
        'E3': lambda r, m: equal(r.bus(E + 's2_mode', 2), 2, m),
        'E3N': lambda r, m: ~equal(r.bus(E + 's2_mode', 2), 2, m) & m,
        'CI15': lambda r, m: (r(E + 's2_forward') & r(E + 's2_check_last[15]')) | (~r(E + 's2_forward') & r(E + 's2_check[15]') & m),
        'ACTN': lambda r, m: ~active(r, m) & m,
        'INF': lambda r, m: equal(r.bus(E + 's2_state', 3), 0, m),
        'P1': lambda r, m: equal(r.bus(E + 's2_pos', 7)[:6], 1, m),
        'BLK0': lambda r, m: equal(r.bus(E + 's2_blk', 3)[:2], 0, m),
        # Read data: the access executes with a found address in group 2 (LINE_STATUS)
        'EF': lambda r, m: r(C + 'executing') & r(C + 'access_found'),
        'G2': lambda r, m: equal(r.bus(C + 'alarm_rd_addr', 8)[4:], 2, m),
    }
    for name, register in [('SUB0', 's2_ovh_sub[0]'), ('SUB1', 's2_ovh_sub[1]'), ('SUB2', 's2_ovh_sub[2]'),
                           ('PH0', 's2_phase[0]'), ('PH1', 's2_phase[1]'), ('PH2', 's2_phase[2]')]:
        anchors[name] = register_anchor(E + register)
    for index in range(8):
        anchors['DATA%d' % index] = register_anchor(E + 's2_data[%d]' % index)
    # the alarm stage's event flag of each line
    for line in range(LINES):
        anchors['HIT%d' % line] = register_anchor(A + 'ds3_hit[%d]' % line)
    for bit in range(4):
        anchors['IDX%d' % bit] = register_anchor(C + 'alarm_rd_addr[%d]' % bit)
    return anchors


def register_anchor(name):
    return lambda r, m: r(name)


def ovh_value(r, m):
    data = r.bus(E + 's2_data', 8)
    select = r.bus(E + 's2_ovh_bit', 3)
    out = 0
    for position in range(8):
        out |= equal(select, position, m) & data[7 - position]
    return out


def active(r, m):
    restart = r.bus(C + 'cfg_restart', LINES)
    select = r.bus(E + 's2_sel', LINES)
    kill = r(E + 's2_kill')
    for line in range(LINES):
        kill |= restart[line] & select[line]
    return r(E + 's2_valid') & ~kill & m


# Nets found by their place in the start netlist
#   dpin, qpin: the net on a register's D or Q pin
#   common_input: the one net that the drivers of several registers' D pins share
STRUCTURAL_ANCHORS = {
    'D0': ('dpin', C + 'reg_rdata[0]'),
    'D3': ('dpin', C + 'reg_rdata[3]'),
    'CO15': ('dpin', E + 's2_check_last[15]'),
    'EVQR': ('qpin', E + 'ev3_valid'),
}

# Nets whose loads the patch takes over: every functional load of the net that computes the
# anchor's function, or its complement, moves to the patch net, so check bit 15 takes X1 and the
# alarm stage sees the RDI event
REDRIVE = {'CO15N': ('complement', 'CO15'), 'EVQ': ('same', 'EVQR')}

# Register pins that the patch drives
PIN_INTERCEPTS = {'D3NEW': [(C + 'reg_rdata[3]', 'D')]}


def cells():
    """Each cell as (name, type, {pin: net}), with nets named by anchor or patch net"""
    out = []

    def cell(name, kind, **pins):
        out.append((name, kind, pins))

    # DS3 X-bits: X1 waits in check bit 15, X2 decides
    # The subframe decode comes from registers early in the cycle, so the late overhead decode and
    # in-frame state meet it only at the last gates.
    cell('x_sub21', 'nor', A='SUB2', B='SUB1', Y='x_sub21')
    cell('x_sub0n', 'inv', A='SUB0', Y='x_sub0n')
    cell('x_notfirst', 'nand', A='x_sub21', B='x_sub0n', Y='x_notfirst')
    cell('x_notsecond', 'nand', A='x_sub21', B='SUB0', Y='x_notsecond')
    cell('x_second', 'inv', A='x_notsecond', Y='x_second')
    cell('x_overhead', 'nand', A='XPM', B='INFD', Y='x_overheadn')
    cell('x_first', 'nor', A='x_overheadn', B='x_notfirst', Y='x_first')
    cell('x_store', 'mux', A0='CO15N', A1='OVHN', S='x_first', X='x_store')
    cell('x_storeb', 'buf', A='x_store', X='CO15N_NEW')
    cell('x_diff', 'xor', A='OVH', B='CI15', X='x_diff')
    cell('x_equal', 'inv', A='x_diff', Y='x_equal')
    cell('x_pair', 'nand', A='x_second', B='x_equal', Y='x_pairn')
    cell('x_judge', 'nor', A='x_overheadn', B='x_pairn', Y='x_judge')
    cell('x_set', 'nand', A='x_judge', B='OVHN', Y='x_setn')

    # E3 alarm bit: bit (phase + 5) mod 8 of s2_data, in byte 0 of set I from phase 3 on and in
    # byte 1 before
    cell('a_phase0', 'buf', A='PH0', X='a_ph0')
    cell('a_phase1', 'buf', A='PH1', X='a_ph1')
    cell('a_mux0', 'mux', A0='DATA5', A1='DATA6', S='a_ph0', X='a_m0')
    cell('a_mux1', 'mux', A0='DATA7', A1='DATA0', S='a_ph0', X='a_m1')
    cell('a_mux2', 'mux', A0='DATA1', A1='DATA2', S='a_ph0', X='a_m2')
    cell('a_mux3', 'mux', A0='DATA3', A1='DATA4', S='a_ph0', X='a_m3')
    cell('a_mux4', 'mux', A0='a_m0', A1='a_m1', S='a_ph1', X='a_m4')
    cell('a_mux5', 'mux', A0='a_m2', A1='a_m3', S='a_ph1', X='a_m5')
    cell('a_mux6', 'mux', A0='a_m4', A1='a_m5', S='PH2', X='a_alarm')
    cell('a_early', 'aoi', A1='PH1', A2='PH0', B1='PH2', Y='a_early')
    cell('a_place', 'nand', A='P1', B='BLK0', Y='a_placen')
    cell('a_where', 'mux', A0='XPMN', A1='a_placen', S='a_early', X='a_heren')
    cell('a_byte', 'nor', A='a_heren', B='E3N', Y='a_byte')
    cell('a_value', 'nand', A='a_alarm', B='INF', Y='a_valuen')

    # New value in the check stage, inverted, and the event that carries it
    cell('r_value', 'mux', A0='x_setn', A1='a_valuen', S='a_byte', X='r_valuen')
    cell('r_valuep', 'inv', A='r_valuen', Y='r_value')
    cell('r_quiet', 'nor', A='x_judge', B='a_byte', Y='r_quiet')
    cell('r_event', 'aoi', A1='r_quiet', A2='INF', B1='ACTN', Y='r_event')

    # Stage 3 beside the check stage, then a buffered way to stage 4 in the alarm stage
    cell('e_touch', 'flop', D='r_event', RESET_B='RESET', Q='E_TOUCH')
    cell('e_value', 'flop', D='r_value', RESET_B='RESET', Q='E_VALUE')

    # The alarm stage and the engine's clock enable take the RDI event as an event of the line
    cell('e_any', 'nor', A='EVQ', B='E_TOUCH', Y='e_anyn')
    cell('e_anyp', 'inv', A='e_anyn', Y='EVQ_NEW')
    for stage in range(2):
        source = ('E_TOUCH', 'E_VALUE') if stage == 0 else ('e_touch_b0', 'e_value_b0')
        cell('e_touchb%d' % stage, 'buf', A=source[0], X='e_touch_b%d' % stage)
        cell('e_valueb%d' % stage, 'buf', A=source[1], X='e_value_b%d' % stage)
    cell('h_touch', 'flop', D='e_touch_b1', RESET_B='RESET', Q='H_TOUCH')
    cell('h_value', 'flop', D='e_value_b1', RESET_B='RESET', Q='H_VALUE')

    # Trees that carry the event and its value to the lines, two lines a leaf
    for tree, source in (('t', 'H_TOUCH'), ('v', 'H_VALUE')):
        cell('%s_root' % tree, 'buf', A=source, X='%s_root' % tree)
        for branch in range(2):
            cell('%s_mid%d' % (tree, branch), 'buf', A='%s_root' % tree, X='%s_mid%d' % (tree, branch))
        for group in range(GROUPS):
            cell('%s_leaf%d' % (tree, group), 'buf', A='%s_mid%d' % (tree, group * 2 // GROUPS), X='%s_leaf%d' % (tree, group))

    # Each line's RDI flop, updated by an event of its line
    for line in range(LINES):
        group = line * GROUPS // LINES
        cell('l%d_hold' % line, 'nand', A='t_leaf%d' % group, B='HIT%d' % line, Y='l%d_holdn' % line)
        cell('l%d_next' % line, 'mux', A0='v_leaf%d' % group, A1='RDI%d' % line, S='l%d_holdn' % line, X='l%d_next' % line)
        cell('l%d_flop' % line, 'flop', D='l%d_next' % line, RESET_B='RESET', Q='RDI%d' % line)
        cell('l%d_out' % line, 'buf', A='RDI%d' % line, X='RDI%d_B' % line)

    # Read data bit 3 of a LINE_STATUS read: RDI of the line, and 0 while its OOF (bit 0) is 1
    cell('i0_buf', 'buf', A='IDX0', X='i0')
    for branch in range(3):
        cell('i0_buf%d' % branch, 'buf', A='i0', X='i0_%d' % branch)
    cell('i1_buf', 'buf', A='IDX1', X='i1')
    for pair in range(6):
        cell('m0_%d' % pair, 'mux', A0='RDI%d_B' % (2 * pair), A1='RDI%d_B' % (2 * pair + 1), S='i0_%d' % (pair // 2), X='m0_%d' % pair)
    for pair in range(3):
        cell('m1_%d' % pair, 'mux', A0='m0_%d' % (2 * pair), A1='m0_%d' % (2 * pair + 1), S='i1', X='m1_%d' % pair)
    cell('m2_0', 'mux', A0='m1_0', A1='m1_1', S='IDX2', X='m2_0')
    cell('m3_0', 'mux', A0='m2_0', A1='m1_2', S='IDX3', X='m_rdi')
    cell('s_group', 'nand', A='EF', B='G2', Y='s_groupn')
    cell('s_line', 'aoi', A1='IDX3', A2='IDX2', B1='s_groupn', Y='s_read')
    cell('s_rdi', 'nand', A='s_read', B='m_rdi', Y='s_rdin')
    cell('s_old', 'inv', A='D3', Y='s_oldn')
    cell('s_bit3', 'oai', A1='s_rdin', A2='D0', B1='s_oldn', Y='D3NEW')
    return out


# Nets of the one-cycle read path from the read address to read data bit 3, which weigh more in the
# placement, so that the read select gathers near the configuration unit
CRITICAL = ({'IDX0', 'IDX1', 'IDX2', 'IDX3', 'i0', 'i1', 'm2_0', 'm_rdi', 's_rdin', 's_read', 's_groupn'}
            | {'i0_%d' % branch for branch in range(3)} | {'m0_%d' % pair for pair in range(6)} | {'m1_%d' % pair for pair in range(3)})


# RDI flops of the patch against the patched RTL's registers
def new_registers():
    registers = {'l%d_flop' % line: A + 'rdi[%d]' % line for line in range(LINES)}
    registers.update({'e_touch': E + 'ev3_rdi', 'e_value': E + 'ev3_rdi_value',
                      'h_touch': A + 'rdi_hit', 'h_value': A + 'rdi_new'})
    return registers
