#!/usr/bin/env python3
"""Run tb_host on copies of rtl/host with one planted fault each; every copy must fail."""
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..', '..'))
SHARED = ['roe_pkg.sv', 'common/sync_bit.sv', 'common/reset_sync.sv', 'common/dc_ram.sv']
HOST = ['spi_slave.sv', 'host_handshake.sv', 'host_stats.sv', 'host_clock_monitor.sv',
        'host_mgmt_rx.sv', 'host_mgmt_tx.sv', 'host_frames.sv', 'host_mdio.sv', 'host_station.sv', 'host.sv']
MODELS = ['sim/tb/mdio_phy.sv']

# name: (file, [(text, replacement), ...], four-state run)
FAULTS = {
    'commit_bypass': ('host.sv', [("      if (commit) begin", "      if (1'b1) begin")], False),
    'stale_not_flagged': ('host_stats.sv', [("          snap_stale      <= 1'b1;",
                                             "          snap_stale      <= 1'b0;")], False),
    'timeout_never': ('host_stats.sv', [("if (timer == $bits(timer)'(TIMEOUT)) begin",
                                         "if (1'b0) begin")], False),
    'sticky_ctrl_reset': ('host.sv', [("always_ff @(posedge clk_osc or posedge rst_osc) begin\n"
                                       "    if (rst_osc) begin\n      pps_seen_last",
                                       "always_ff @(posedge clk_osc or posedge rst_ctrl) begin\n"
                                       "    if (rst_ctrl) begin\n      pps_seen_last")], False),
    'ref_loss_edge_only': ('host.sv', [
        ("  logic                   pps_seen_last;",
         "  logic                   pps_seen_last;\n  logic ref_lost_last;"),
        ("                     osc_ref_lost};", "                     osc_ref_lost && !ref_lost_last};"),
        ("      pps_seen_last <= pps_seen_osc;",
         "      pps_seen_last <= pps_seen_osc;\n      ref_lost_last <= osc_ref_lost;")], False),
    'spi_stages_reset': ('spi_slave.sv', [("  always_ff @(posedge clk) begin\n    sck_stages  <=",
                                           "  always_ff @(posedge clk or posedge rst) if (rst) begin "
                                           "sck_stages <= '0; cs_n_stages <= '0; mosi_stages <= '0; "
                                           "end else begin\n    sck_stages  <=")], False),
    'event_swap': ('host_station.sv', [("ev_retrain[m], ev_disp_error[m], ev_code_error[m]}",
                                        "ev_retrain[m], ev_code_error[m], ev_disp_error[m]}")], False),
    'mgmt_address': ('host_mgmt_rx.sv', [("buffer[write_addr] <= write_data;",
                                          "buffer[write_addr + 5'd1] <= write_data;")], False),
    'latency_reset': ('host_station.sv', [("LATENCY_RESET   = 32'd300_000;", "LATENCY_RESET   = 32'd300_002;")],
                      False),
    'clear_stage': ('host_stats.sv', [("(clearing[3] ? 32'd0 : count_held)",
                                       "(clearing[2] ? 32'd0 : count_held)")], False),
    'pps_high_live': ('host.sv', [("REG_PPS_TIME_HI: register_value = pps_time_high;",
                                   "REG_PPS_TIME_HI: register_value = pps_time[63:32];")], False),
    'no_valid_gate': ('host_handshake.sv', [("assign load_next = req_dst && !ack && holding_valid_dst;",
                                             "assign load_next = req_dst && !ack;")], True),
    'mgmt_tx_word_index': ('host_mgmt_tx.sv', [("if (fetch_picked[n]) addr = addr | {LINK_BITS'(n), count[n]};",
                                                "if (fetch_picked[n]) addr = addr | {LINK_BITS'(n), count[n] + 5'd1};")],
                           False),
    'mgmt_tx_idle_kept': ('host_mgmt_tx.sv', [("assign out_idle[n] = in_idle[n] && !replace;",
                                               "assign out_idle[n] = in_idle[n];")], False),
    'mgmt_tx_no_restart': ('host_mgmt_tx.sv', [("assign channel_break  = in_take[n] && !replace",
                                                "assign channel_break  = 1'b0 && !replace")], False),
    'mgmt_tx_no_lookahead': ('host_mgmt_tx.sv', [("if (in_take[n]) replace_next = !replace &&",
                                                  "if (in_take[n]) replace_next = 1'b0 &&")], False),
    'mgmt_tx_not_counted': ('host_mgmt_tx.sv', [("              sent       <= 1'b1;",
                                                 "              sent       <= 1'b0;")], False),
    'mgmt_tx_cancel_ignored': ('host_mgmt_tx.sv', [("            if (send_cancel[n]) begin\n              req",
                                                    "            if (1'b0) begin\n              req")], False),
    'tx_keep_shift': ('host_frames.sv', [("8'((9'd1 << tx_length_held[2:0]) - 9'd1)",
                                          "8'((9'd2 << tx_length_held[2:0]) - 9'd1)")], False),
    'tx_gap': ('host_frames.sv', [("assign move  = ram_valid && (!host_tx_valid || host_tx_ready);",
                                   "assign move  = ram_valid && !host_tx_valid;")], False),
    'tx_write_while_busy': ('host_frames.sv', [("tx_write && !tx_busy && !tx_write_addr[0]",
                                                "tx_write && !tx_write_addr[0]")], False),
    'rx_space_threshold': ('host_frames.sv', [("(2**RING_LOG2 - MAX_BEATS)", "(2**RING_LOG2 - 100)")], False),
    'rx_release_step': ('host_frames.sv', [("read_base + (RING_LOG2 + 1)'((rx_length + 11'd7) >> 3)",
                                            "read_base + (RING_LOG2 + 1)'((rx_length + 11'd0) >> 3)")], False),
    'rx_framing_reset': ('host_frames.sv', [("    if (rst_packet)         in_frame <= 1'b0;",
                                             "    if (rst_packet || rst_rx_packet) in_frame <= 1'b0;")], False),
    'tx_ack_at_start': ('host_frames.sv', [("          sending      <= 1'b1;\n",
                                            "          sending      <= 1'b1;\n          tx_ack       <= 1'b1;\n")], False),
    'rx_no_length_limit': ('host_frames.sv', [("assign too_long    = accept &&", "assign too_long    = 1'b0 &&")],
                           False),
    'rx_length_whole_beats': ('host_frames.sv', [("+ 11'(keep_bytes(host_rx_keep))", "+ 11'd8")], False),
    'mdio_fast': ('host_mdio.sv', [("parameter int HALF_PERIOD = 12", "parameter int HALF_PERIOD = 4")], False),
    'mdio_turnaround_unchecked': ('host_mdio.sv', [("no_turnaround <= mdio_sync[active_bus];",
                                                    "no_turnaround <= 1'b0;")], False),
    'mdio_one_bus': ('host_mdio.sv', [("          active_bus    <= bus;", "          active_bus    <= 1'b0;")],
                     False),
    'servo_gain_reset': ('host.sv', [("GAIN_P_RESET    = 16'h0100;", "GAIN_P_RESET    = 16'h0101;")], False),
    'servo_lock_status': ('host.sv', [("locked_ctrl, servo_locked, timing_ctrl", "locked_ctrl, 1'b0, timing_ctrl")],
                          False),
    'host_counter_swap': ('host.sv', [("ev_host_drop, ev_host_received, ev_host_sent,",
                                       "ev_host_drop, ev_host_sent, ev_host_received,")], False),
    'flushed_order': ('host.sv', [("packet_events = {ev_rx_flushed,", "packet_events = {{<<{ev_rx_flushed}},")], False),
    'link_page_first_link': ('host_station.sv', [("register_read <= staged_latency[page_link];",
                                                  "register_read <= staged_latency[0];")], False),
    'commit_any_delivery': ('host_station.sv', [("if (radio_delivered && commit_sent) commit_waiting",
                                                 "if (radio_delivered)                commit_waiting")], False),
    'commit_level_hub_only': ('host.sv', [("assign commit_level = commit_waiting || station_committing != '0;",
                                           "assign commit_level = commit_waiting;")], False),
    'snapshot_hub_only': ('host.sv', [("snap_busy[d]  = part_busy[d]  || station_busy[0][d]  || station_busy[1][d];",
                                       "snap_busy[d]  = part_busy[d];")], False),
    'radio_word_staged': ('host_station.sv', [("= active_latency[m];", "= staged_latency[m];")], False),
    'packet_word_staged': ('host.sv', [("packet_word_src[8*n +: 8] = active_rx_flow[n];",
                                        "packet_word_src[8*n +: 8] = staged_rx_flow[n];")], False),
    'packet_mac_staged': ('host.sv', [("packet_word_src[10*LINKS + PORTS + 48 +: 48] = active_dst_mac;",
                                       "packet_word_src[10*LINKS + PORTS + 48 +: 48] = staged_dst_mac;")], False),
    'port_reset_not_held': ('host.sv', [("packet_word[10*LINKS +: PORTS] | {PORTS{!packet_valid}};",
                                         "packet_word[10*LINKS +: PORTS];")], False),
    'time_jump_slot': ('host.sv', [(".events      ({3'b000, ev_time_jump}),",
                                    ".events      ({2'b00, ev_time_jump, 1'b0}),")], False),
    'link_status_late': ('host.sv', [
        ("  always_comb begin\n    for (int n = 0; n < LINKS; n++) radio_status_src[64 + 8*n +: 8] = {link_locked[n],",
         "  logic [LINKS-1:0] locked_late;\n  always_ff @(posedge clk_radio) locked_late <= link_locked;\n"
         "  always_comb begin\n    for (int n = 0; n < LINKS; n++) radio_status_src[64 + 8*n +: 8] = {locked_late[n],")],
        False),
    'timeout_one_late': ('host_stats.sv', [("if (timer == $bits(timer)'(TIMEOUT)) begin",
                                            "if (timer == $bits(timer)'(TIMEOUT + 1)) begin")], False),
    'pps_sampled_early': ('host.sv', [
        ("      if (ev_pps) pps_count <= pps_count + 32'd1;", "      if (ev_pps_late) pps_count <= pps_count + 32'd1;"),
        ("  logic [31:0] pps_count;\n", "  logic [31:0] pps_count;\n  logic ev_pps_late;\n"
                                       "  always_ff @(posedge clk_ctrl) ev_pps_late <= ev_pps;\n")], False),
    'soft_reset_random_start': ('host.sv', [("  logic [2:0]             soft_reset = '0;",
                                             "  logic [2:0]             soft_reset;")], True),
}


def run(name, rtl_host, out):
    file, edits, four_state = FAULTS[name]
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(rtl_host, os.path.join(work, 'host'))
    path = os.path.join(work, 'host', file)
    text = open(path).read()
    for old, new in edits:
        if text.count(old) != 1:
            return name, 'NOT APPLIED'
        text = text.replace(old, new)
    open(path, 'w').write(text)

    sources = [os.path.join(ROOT, 'rtl', f) for f in SHARED]
    sources += [os.path.join(work, 'host', f) for f in HOST]
    sources += [os.path.join(ROOT, f) for f in MODELS]
    sources.append(os.path.join(HERE, 'tb_host.sv'))
    if four_state:
        build = ['iverilog', '-g2012', '-o', os.path.join(work, 'tb.vvp')] + sources
        command = ['vvp', '-n', os.path.join(work, 'tb.vvp'), '+reset_only']
    else:
        build = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                 '--top-module', 'tb_host', '-Mdir', os.path.join(work, 'obj')] + sources
        command = [os.path.join(work, 'obj', 'Vtb_host')]
    if subprocess.run(build, capture_output=True).returncode != 0:
        return name, 'BUILD FAILED'
    result = subprocess.run(command, capture_output=True, text=True, timeout=1500)
    log = result.stdout + result.stderr
    open(os.path.join(work, 'run.log'), 'w').write(log)
    first = next((line for line in log.splitlines() if line.startswith('ERROR')), '')
    caught = result.returncode != 0 and 'PASS tb_host' not in log
    return name, ('caught  ' + first) if caught else 'MISSED'


def main():
    rtl_host, out = sys.argv[1], sys.argv[2]
    names = sys.argv[3:] or list(FAULTS)
    missed = 0
    with ThreadPoolExecutor(max_workers=2) as pool:
        for name, verdict in pool.map(lambda n: run(n, rtl_host, out), names):
            print(f'{name:20s} {verdict}', flush=True)
            missed += not verdict.startswith('caught')
    print(f'{len(names) - missed} passed, {missed} failed')
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
