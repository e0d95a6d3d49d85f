# Edits of release 1.1 to the kit-update ECO's netlist, read by scripts/le1m_netlist.py
#
# Each edit names the cells and nets that it changes by their register, pin
# or macro names. The flops hold QN alone, so a register's own output net
# carries its complement (reg_qn), and reg_q takes an inverter that reads it.

CTX0 = "u_context.u_ctx0.u_macro"
CTX1 = "u_context.u_ctx1.u_macro"
SEED_GAP = 127


# Bit b of the 256-bit context word on its macro's write pin
def word_pin(bit):
    return (CTX0, f"wd_in[{bit}]") if bit < 128 else (CTX1, f"wd_in[{bit - 128}]")


def read_pin(bit):
    return (CTX0, f"rd_out[{bit}]") if bit < 128 else (CTX1, f"rd_out[{bit - 128}]")


def edit(eco):
    # New registers of existing units, with their input cones from the
    # synthesis of the patched RTL: the LE 1M start mark carried from the
    # issue to the burst, and the growth flag of the integral term
    eco.copy_registers(["u_scheduler.burst_le_mark"], "u_scheduler.le1m_", "scheduler")
    eco.copy_registers(["u_acs_array.integral_grown"], "u_acs_array.le1m_", "acs_array")

    # Context read side: the code field, and the pending bit masked for a
    # fresh stream (fresh_c1's QN is its complement)
    eco.group("context", "u_context.le1m_")
    pending = eco.cell("AND2x2_ASAP7_75t_R", {"A": eco.pin(*read_pin(253)),
                                              "B": eco.reg_qn("u_context.fresh_c1")}, "Y", "context")

    # Estimator
    eco.group("hookup", "u_preamble.le1m_")
    estimator = eco.splice("preamble", "u_preamble.", {
        "clk": eco.port("clk_core"),
        "rst_n": eco.pin(eco.register("u_context.rst_q").name, "D"),
        "burst_start": eco.reg_q("u_scheduler.burst_start", "hookup"),
        "burst_mode": [eco.reg_q(f"u_scheduler.burst_mode[{bit}]", "hookup") for bit in range(2)],
        "burst_le_mark": eco.reg_q("u_scheduler.burst_le_mark", "hookup"),
        "ctx_code": [eco.pin(*read_pin(144 + bit)) for bit in range(72)],
        "ctx_pending": pending,
        "corr": [eco.reg_q(f"u_correlator.corr[{bit}]", "hookup") for bit in range(52)],
    })

    # Context write side: selects on the macros' write pins
    load = estimator["est_load"]
    polarity = estimator["est_polarity"]
    for state in range(16):
        for bit in range(9):
            # The seed is 0 for states 0 and 1 under polarity 0 and for
            # states 2 and 3 under polarity 1, and 384 for every other.
            if bit < 7:
                seed = 0
            elif state >> 1 == 0:
                seed = polarity
            elif state >> 1 == 1:
                seed = eco.inverted(polarity, "context")
            else:
                seed = 1
            eco.select(*word_pin(9 * state + bit), load, seed, "context")
    code_write = estimator["est_code_write"]
    for bit in range(72):
        value = estimator["est_code"][bit] if bit < 70 else 0
        eco.select(*word_pin(144 + bit), code_write, value, "context")
    for field, low in (("est_theta", 216), ("est_freq", 228)):
        for bit in range(12):
            eco.select(*word_pin(low + bit), load, estimator[field][bit], "context")
    for bit in range(8):
        eco.select(*word_pin(245 + bit), load, (SEED_GAP >> bit) & 1, "context")
    eco.connect(word_pin(253)[0], word_pin(253)[1], estimator["est_pending"])

    # Soft demapper: the integral term e >>> ki into f gated by the growth
    # flag, on the paths into new_freq alone (error_ki also holds itself)
    eco.group("soft_demap", "u_soft_demap.le1m_")
    grown_n = eco.reg_qn("u_acs_array.integral_grown")
    frequency = eco.cone("u_soft_demap.new_freq[*]")
    for bit in range(13):
        term_n = eco.reg_qn(f"u_soft_demap.error_ki[{bit}]")
        gated_n = eco.cell("OR2x2_ASAP7_75t_R", {"A": term_n, "B": grown_n}, "Y", "soft_demap")
        eco.move_readers(term_n, gated_n, within=frequency, group="soft_demap")
