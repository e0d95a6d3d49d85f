# Edits of release 1.2 to the LE 1M ECO's netlist, read by scripts/le1m_netlist.py
#
# The coded estimator is spliced in under u_coded_preamble and takes over
# the LE 1M estimator's write-back values on their way to the context
# macros. Changed logic in the scheduler, the traceback and the LE 1M
# estimator is found by its function on random register values and mended
# where one net carries the change (the best-state load enable and bit 3,
# the merge push, the offer of a traceback job, the code restart, the
# estimator's sample slot, CORDIC turn and U sum), or built again from
# registers where the 1.1 netlist has no such net (the head's pending
# restart, the traceback's empty job, the reduced sample). The register
# pairs proof against the synthesis of the patched RTL decides whether a
# match was right.

import re

CTX0 = "u_context.u_ctx0.u_macro"
CTX1 = "u_context.u_ctx1.u_macro"
ENTRIES = 8
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7")


def word_pin(bit):
    return (CTX0, f"wd_in[{bit}]") if bit < 128 else (CTX1, f"wd_in[{bit - 128}]")


def read_pin(bit):
    return (CTX0, f"rd_out[{bit}]") if bit < 128 else (CTX1, f"rd_out[{bit - 128}]")


# Readers of net outside both estimators read new instead. Buffer trees are
# followed, and a buffer whose loads are all outside moves as a whole.
INSIDE = ("\\u_preamble.", "\\u_coded_preamble.")


def leaves_inside(eco, net, inside=INSIDE):
    result = set()
    for name, pin in eco.readers.get(net, []):
        if name == "port":
            result.add(False)
            continue
        instance = eco.netlist.instances[name]
        if name.startswith(inside):
            result.add(True)
        elif BUFFER.match(instance.master):
            result |= leaves_inside(eco, instance.pins["Y"], inside)
        else:
            result.add(False)
    return result


def retarget(eco, net, new, inside=INSIDE):
    for name, pin in list(eco.readers.get(net, [])):
        if name == "port" or name.startswith(inside):
            continue
        instance = eco.netlist.instances[name]
        # Scan links stay as stitched
        if pin == "SI":
            continue
        if BUFFER.match(instance.master) and True in leaves_inside(eco, instance.pins["Y"], inside):
            retarget(eco, instance.pins["Y"], new, inside)
        else:
            eco.connect(instance, pin, new)


# The 1.1 select on a context write pin, through repair buffers: returns
# the value that the pin carried without a load
def unselected(eco, name, pin):
    net = eco.pin(name, pin)
    while True:
        driver = eco.drivers.get(net)
        if not driver or driver[0] == "port":
            raise eco_error(f"{name}/{pin} has no select of the LE 1M ECO")
        instance = eco.netlist.instances[driver[0]]
        if BUFFER.match(instance.master):
            net = instance.pins["A"]
            continue
        if instance.master.startswith("AO22x"):
            return instance.pins["B2"]
        if instance.master.startswith(("OR2x", "AND2x")):
            return instance.pins["A"]
        raise eco_error(f"{name}/{pin} is driven by {instance.master}, not a select")


def eco_error(message):
    import le1m_netlist
    return le1m_netlist.EditError(message)


# Random-value simulation, as the edit script's own, except that the
# descriptor select and the traceback candidate select are one-hot as in
# use. The fields that they select are then those of one stream rather than
# wide ORs, which made rare terms such as a mark or a mode look constant.
ONE_HOT = ("u_ingress.desc_select", "u_scheduler.candidate_select")
STREAMS = 160


def one_hot_simulate(eco):
    import random
    import le1m_netlist
    bits = le1m_netlist.SIMULATED_BITS
    mask = (1 << bits) - 1
    fixed = {}
    for select in ONE_HOT:
        choice = random.Random(select)
        hot = [0] * STREAMS
        for position in range(bits):
            hot[choice.randrange(STREAMS)] |= 1 << position
        for stream in range(STREAMS):
            fixed[f"{eco.register(f'{select}[{stream}]').name}/QN"] = hot[stream] ^ mask

    def simulate(netlist, drivers):
        values = {}
        compiled = {}

        def leaf(key):
            if key in ("scan_en", "scan_mode"):
                return 0
            if key in fixed:
                return fixed[key]
            return random.Random(key).getrandbits(bits)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None or driver[0] == "port":
                    values[current] = leaf(current)
                    stack.pop()
                    continue
                instance, pin = driver
                function = eco.functions.get(instance.master, {}).get(pin)
                if function is None or le1m_netlist.ANY_FLOP.match(instance.master):
                    values[current] = leaf(f"{instance.name}/{pin}")
                    stack.pop()
                    continue
                inputs = {name: instance.pins.get(name) for name in re.findall(r"[A-Za-z_]\w*", function)}
                missing = [net for net in inputs.values() if net and net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (instance.master, pin)
                if key not in compiled:
                    names = sorted(inputs)
                    compiled[key] = (names, eval(f"lambda {', '.join(names) or '_'}: {function}"))
                names, operation = compiled[key]
                arguments = [values[inputs[name]] if inputs[name] else 0 for name in names]
                values[current] = operation(*arguments) & mask if names else (mask if function == "1" else 0)
                stack.pop()
            return values[net]

        return evaluate

    return simulate


def simulator(eco):
    drivers = {net: (("port", net) if name == "port" else (eco.netlist.instances[name], pin))
               for net, (name, pin) in eco.drivers.items()}
    return eco.simulate(eco.netlist, drivers)


def edit(eco):
    import le1m_netlist
    mask = (1 << le1m_netlist.SIMULATED_BITS) - 1
    eco.simulate = one_hot_simulate(eco)

    # Estimator, between the LE 1M estimator's results and the context
    eco.group("hookup", "u_coded_preamble.hookup_")
    eco.group("preamble", "u_preamble.coded_")
    q_pins = [eco.pin(*word_pin(240 + bit)) for bit in range(5)]
    mark = eco.new_net("\\u_coded_preamble.burst_coded_mark_in")
    estimator = eco.splice("coded_preamble", "u_coded_preamble.", {
        "clk": eco.port("clk_core"),
        "rst_n": eco.pin(eco.register("u_context.rst_q").name, "D"),
        "burst_start": eco.reg_q("u_scheduler.burst_start", "hookup"),
        "burst_mode": [eco.reg_q(f"u_scheduler.burst_mode[{bit}]", "hookup") for bit in range(2)],
        "burst_fresh": eco.reg_q("u_scheduler.burst_fresh", "hookup"),
        "burst_coded_mark": mark,
        "burst_end_mark": eco.reg_q("u_scheduler.burst_end_mark", "hookup"),
        "burst_code_restart": eco.reg_q("u_scheduler.burst_code_restart", "hookup"),
        "ctx_block": [eco.pin(*read_pin(254 + bit)) for bit in range(2)],
        "stage_code": [eco.reg_q(f"u_context.stage_code[{bit}]", "hookup") for bit in range(72)],
        "share_sample": shared_sample(eco),
        "share_mag": [eco.reg_q(f"u_preamble.mag_now[{bit}]", "hookup") for bit in range(12)],
        "share_freq": [eco.reg_q(f"u_preamble.s_angle[{bit + 6}]", "hookup") for bit in range(10)],
        "share_phase": [eco.reg_q(f"u_preamble.u_angle[{bit + 4}]", "hookup") for bit in range(12)],
        "le_code_write": "\\u_preamble.est_code_write",
        "le_code": [f"\\u_preamble.est_code[{bit}]" for bit in range(70)],
        "le_load": "\\u_preamble.est_load",
        "le_polarity": "\\u_preamble.est_polarity",
        "le_theta": [f"\\u_preamble.est_theta[{bit}]" for bit in range(12)],
        "le_freq": [f"\\u_preamble.est_freq[{bit}]" for bit in range(12)],
        "new_q": q_pins,
    })

    # Context write side: the selects of release 1.1 take the coded
    # estimator's values, the seed bits become a vector, and the code
    # field's top bits, q and the state bits are written from it
    eco.group("context", "u_context.coded_")
    load = estimator["est_load"]
    code_write = estimator["est_code_write"]
    for field in ("est_code_write", "est_load"):
        retarget(eco, f"\\u_preamble.{field}", estimator[field])
    for field, width in (("est_code", 70), ("est_theta", 12), ("est_freq", 12)):
        for bit in range(width):
            retarget(eco, f"\\u_preamble.{field}[{bit}]", estimator[field][bit])
    for state in range(16):
        for bit in (7, 8):
            name, pin = word_pin(9 * state + bit)
            eco.connect(name, pin, unselected(eco, name, pin))
            eco.select(name, pin, load, eco.inverted(estimator["est_seed"][state], "context"), "context")
    for bit in (70, 71):
        name, pin = word_pin(144 + bit)
        eco.connect(name, pin, unselected(eco, name, pin))
        eco.select(name, pin, code_write, estimator["est_code"][bit], "context")
    for bit in range(5):
        eco.connect(word_pin(240 + bit)[0], word_pin(240 + bit)[1], estimator["est_q"][bit])
    for bit in range(2):
        eco.connect(word_pin(254 + bit)[0], word_pin(254 + bit)[1], estimator["est_block"][bit])

    # The coded start mark and the LE 1M estimator's new coded-burst flag,
    # copied from the synthesis of the patched RTL. The coded estimator's
    # mark input reads the first.
    eco.copy_registers(["u_scheduler.burst_coded_mark"], "u_scheduler.coded_", "scheduler")
    eco.copy_registers(["u_preamble.head_coded"], "u_preamble.coded_", "preamble")
    eco.move_readers(mark, eco.reg_q("u_scheduler.burst_coded_mark", "scheduler"))

    # LE 1M estimator in a coded burst: the sample slot flipped by the coded
    # estimator, the CORDICs loaded with S4 << 7 in c1 and U << 1 in c2 of a
    # group, a turn in c9 rather than c14, and no U sums
    evaluate = simulator(eco)

    def value(source):
        return evaluate(eco.reg_qn(source)) ^ mask

    def equal(bits, number):
        term = mask
        for index, vector in enumerate(bits):
            term &= vector if number >> index & 1 else vector ^ mask
        return term

    cycle = [value(f"u_preamble.cycle[{bit}]") for bit in range(4)]
    symbol = [value(f"u_preamble.sym_c2[{bit}]") for bit in range(2)]
    at_c2 = value("u_preamble.at_c2")
    coded_burst = eco.reg_q("u_preamble.head_coded", "preamble")
    coded_burst_n = eco.reg_qn("u_preamble.head_coded")
    estimator_cone = eco.cone("u_preamble.*")
    # Every net's value before the edits below, which change some of them
    for net in nets_in(eco, estimator_cone):
        evaluate(net)
    cycle_q = [eco.reg_q(f"u_preamble.cycle[{bit}]", "preamble") for bit in range(4)]
    cycle_n = [eco.reg_qn(f"u_preamble.cycle[{bit}]") for bit in range(4)]

    def at_cycle(number):
        return eco.cell("AND4x1_ASAP7_75t_R", {letter: (cycle_q if number >> bit & 1 else cycle_n)[bit]
                                                for bit, letter in enumerate("ABCD")}, "Y", "preamble")

    mend(eco, evaluate, equal(cycle[:2], 3),
         lambda old: eco.cell("XOR2x2_ASAP7_75t_R", {"A": old, "B": estimator["share_flip"]}, "Y", "preamble"),
         eco.cone("u_preamble.sample[*]"), "the sample slot", "preamble")
    turn = {}

    def turned(old):
        turn["net"] = eco.cell("AO22x1_ASAP7_75t_R", {"A1": coded_burst, "A2": at_cycle(9), "B1": coded_burst_n,
                                                      "B2": old}, "Y", "preamble")
        return turn["net"]

    mend(eco, evaluate, equal(cycle, 14), turned, estimator_cone, "the CORDIC turn", "preamble")
    sums = {}

    def summed(old):
        sums["net"] = eco.cell("AND2x2_ASAP7_75t_R", {"A": old, "B": coded_burst_n}, "Y", "preamble")
        return sums["net"]

    add = at_c2 & (equal(symbol, 1) | equal(symbol, 2))
    mend(eco, evaluate, add, summed, estimator_cone, "the U sum", "preamble")

    # The 1.1 netlist also merges the sum and the turn into the U CORDIC's
    # operand select, and both with its own load into the load enable
    mend(eco, evaluate, add | equal(cycle, 14),
         lambda old: eco.cell("OR2x2_ASAP7_75t_R", {"A": sums["net"], "B": turn["net"]}, "Y", "preamble"),
         estimator_cone, "the U sum or turn", "preamble")
    loaded = at_c2 & equal(symbol, 0)
    running = value("u_preamble.run")
    mend(eco, evaluate, add | equal(cycle, 14) | loaded | running,
         lambda old: eco.cell("OR4x1_ASAP7_75t_R", {
             "A": plain_net(eco, evaluate, loaded, "the U load"), "B": sums["net"], "C": turn["net"],
             "D": eco.reg_q("u_preamble.run", "preamble")}, "Y", "preamble"),
         estimator_cone, "the U CORDIC's load enable", "preamble")

    # Loads of a coded burst, ahead of the registers' own next state
    mode_coded = eco.cell("OR2x2_ASAP7_75t_R", {
        "A": eco.reg_q("u_scheduler.burst_mode[0]", "hookup"), "B": eco.reg_q("u_scheduler.burst_mode[1]", "hookup")},
        "Y", "preamble")
    first = eco.cell("AND2x2_ASAP7_75t_R", {"A": at_cycle(1), "B": mode_coded}, "Y", "preamble")
    for register, low in (("sum_re", 29), ("sum_im", 40)):
        for bit in range(19):
            field = None if bit < 7 else eco.pin(*read_pin(144 + low + min(bit, 17) - 7))
            flop = eco.register(f"u_preamble.{register}[{bit}]")
            eco.select(flop.name, "D", first, 0 if field is None else field, "preamble")
    symbol_q = [eco.reg_q(f"u_preamble.sym_c2[{bit}]", "preamble") for bit in range(2)]
    phasor_load = eco.cell("AND4x1_ASAP7_75t_R", {
        "A": eco.reg_q("u_preamble.at_c2", "preamble"), "B": eco.inverted(symbol_q[0], "preamble"),
        "C": eco.inverted(symbol_q[1], "preamble"), "D": coded_burst}, "Y", "preamble")
    for register, low in (("ux", 51), ("uy", 59)):
        for bit in range(11):
            flop = eco.register(f"u_preamble.{register}[{bit}]")
            phasor = 0 if bit == 0 else eco.reg_q(f"u_context.stage_code[{low + min(bit, 8) - 1}]", "hookup")
            eco.select(flop.name, "D", phasor_load, phasor, "preamble")

    # The S CORDIC also runs in a coded burst
    flop = eco.register("u_preamble.s_run")
    start_s = eco.cell("AND3x1_ASAP7_75t_R", {"A": eco.reg_q("u_preamble.rst_q", "preamble"), "B": turn["net"],
                                              "C": coded_burst}, "Y", "preamble")
    eco.connect(flop, "D", eco.cell("OR2x2_ASAP7_75t_R", {"A": flop.pins["D"], "B": start_s}, "Y", "preamble"))

    # Scheduler: functions of the changed nets on random register values
    eco.group("scheduler", "u_scheduler.coded_")
    evaluate = simulator(eco)

    def at(pointer, values):
        bits = [value(f"u_scheduler.{pointer}[{bit}]") for bit in range(3)]
        result = 0
        for entry in range(ENTRIES):
            term = mask
            for bit in range(3):
                term &= bits[bit] if entry >> bit & 1 else bits[bit] ^ mask
            result |= term & values[entry]
        return result

    coded = [value(f"u_scheduler.entry_coded[{entry}]") for entry in range(ENTRIES)]
    steps = [[value(f"u_scheduler.entry_steps[{entry}][{bit}]") for bit in range(2)] for entry in range(ENTRIES)]
    scheduler = eco.cone("u_scheduler.*")
    best = eco.cone("u_scheduler.best[*]")
    idle_q = eco.reg_q("u_coded_preamble.burst_idle", "scheduler")
    idle_n = eco.reg_qn("u_coded_preamble.burst_idle")

    # Best state: every burst now loads it. The 1.1 enable is burst_done
    # and (not coded or code steps), one net ahead of the per-stream decode,
    # and it becomes burst_done.
    done_coded = at("done_ptr", coded)
    done_steps = at("done_ptr", [steps[entry][0] | steps[entry][1] for entry in range(ENTRIES)])
    kept = (done_coded ^ mask) | done_steps
    classes = {}
    for net in nets_in(eco, None):
        classes.setdefault(evaluate(net), net)
    candidates = sorted({evaluate(net) for net in nets_in(eco, best)
                         if evaluate(net) & ~kept & mask == 0 and evaluate(net) & kept & ~done_steps},
                        key=lambda vector: -bin(vector).count("1"))
    for enable in candidates:
        wider = [net for vector, net in classes.items() if vector & kept == enable and vector != enable]
        if len(wider) == 1:
            done = wider[0]
            break
    else:
        raise eco_error("no best-state enable with the code-step term found")
    mend(eco, evaluate, enable, lambda old: done, best, "the best-state enable")

    # Bit 3 of the loaded state: the stopped-trellis flag of a coded burst
    state3 = value("u_acs_array.best_state[3]")
    coded_net = plain_net(eco, evaluate, done_coded, "the done entry's coded flag")
    flag = eco.cell("AND2x2_ASAP7_75t_R", {"A": coded_net, "B": idle_q}, "Y", "scheduler")
    mend(eco, evaluate, state3 & (done_coded ^ mask),
         lambda old: eco.cell("OR2x2_ASAP7_75t_R", {"A": old, "B": flag}, "Y", "scheduler"),
         best, "bit 3 of the loaded best state")

    # Merge push: held off while the stream's code trellis is stopped
    count = [value(f"u_scheduler.dec_count[{bit}]") for bit in range(3)]
    dec_coded = at("dec_ptr", coded)
    dec_steps = [at("dec_ptr", [steps[entry][bit] for entry in range(ENTRIES)]) for bit in range(2)]
    last = (dec_coded ^ mask) & equal(count, 3)
    for step in range(4):
        last |= dec_coded & equal(dec_steps, step) & equal(count, 3 + step)
    last &= value("u_acs_array.dec_valid")
    push = last & ((dec_coded ^ mask) | dec_steps[0] | dec_steps[1])
    mend(eco, evaluate, push,
         lambda old: eco.cell("AND2x2_ASAP7_75t_R", {"A": old, "B": idle_n}, "Y", "scheduler"),
         scheduler, "the merge push")

    # Traceback job of a stopped trellis: no walk, no emitted beats, and the
    # first flag set. The offer that loads the job registers is found from
    # tb_stream, which loads the candidate stream under it.
    stream = [value(f"u_scheduler.tb_stream[{bit}]") for bit in range(8)]
    loaded = [evaluate(eco.register(f"u_scheduler.tb_stream[{bit}]").pins["D"]) for bit in range(8)]
    candidate = [value(f"u_scheduler.candidate[{bit}]") for bit in range(8)]
    known = 0
    offer = 0
    for bit in range(8):
        differs = stream[bit] ^ candidate[bit]
        offer |= differs & ~known & (loaded[bit] ^ stream[bit])
        known |= differs
    offers = {}
    for net in nets_in(eco, scheduler):
        if evaluate(net) & known == offer:
            offers.setdefault(evaluate(net), net)
    if len(offers) != 1 or bin(known).count("1") < 256:
        raise eco_error(f"{len(offers)} nets carry the traceback offer on {bin(known).count('1')} patterns")
    offer_net = next(iter(offers.values()))
    modes = [[value(f"u_scheduler.mode[{s}][{bit}]") for bit in range(2)] for s in range(160)]
    selected = [value(f"u_scheduler.candidate_select[{s}]") for s in range(160)]
    coded_job = 0
    best3 = 0
    for s in range(160):
        coded_job |= selected[s] & (modes[s][0] | modes[s][1])
        best3 |= selected[s] & value(f"u_scheduler.best[{s}][3]")
    idle_job = eco.cell("AND2x2_ASAP7_75t_R", {
        "A": plain_net(eco, evaluate, coded_job, "a coded job"),
        "B": plain_net(eco, evaluate, best3, "bit 3 of the job's best state")}, "Y", "scheduler")
    clear = eco.cell("AND2x2_ASAP7_75t_R", {"A": offer_net, "B": idle_job}, "Y", "scheduler")
    clear_n = eco.cell("NAND2x1_ASAP7_75t_R", {"A": offer_net, "B": idle_job}, "Y", "scheduler")
    for field in ("tb_walk", "tb_emit"):
        for bit in range(7):
            flop = eco.register(f"u_scheduler.{field}[{bit}]")
            eco.connect(flop, "D", eco.cell("AND2x2_ASAP7_75t_R", {"A": flop.pins["D"], "B": clear_n}, "Y",
                                            "scheduler"))
    flop = eco.register("u_scheduler.tb_first")
    eco.connect(flop, "D", eco.cell("OR2x2_ASAP7_75t_R", {"A": flop.pins["D"], "B": clear}, "Y", "scheduler"))

    # Traceback phase: a job with nothing to walk or emit goes from Prepare
    # back to Idle rather than to Emit, which clears bit 2 of the phase
    eco.group("traceback", "u_traceback.coded_")
    def all_low(source, bits):
        inputs = [eco.reg_qn(f"u_traceback.{source}[{bit}]") for bit in range(bits)]
        low = eco.cell("AND4x1_ASAP7_75t_R", dict(zip("ABCD", inputs[:4])), "Y", "traceback")
        high = eco.cell("AND3x1_ASAP7_75t_R", dict(zip("ABC", inputs[4:])), "Y", "traceback")
        return eco.cell("AND2x2_ASAP7_75t_R", {"A": low, "B": high}, "Y", "traceback")

    prepare = eco.cell("AND3x1_ASAP7_75t_R", {
        "A": eco.reg_qn("u_traceback.phase[0]"), "B": eco.reg_q("u_traceback.phase[1]", "traceback"),
        "C": eco.reg_qn("u_traceback.phase[2]")}, "Y", "traceback")
    empty = eco.cell("AND4x1_ASAP7_75t_R", {
        "A": prepare, "B": all_low("remaining", 7), "C": all_low("job_emit", 7),
        "D": eco.reg_qn("u_traceback.job_last")}, "Y", "traceback")
    stay_n = eco.inverted(empty, "traceback")
    flop = eco.register("u_traceback.phase[2]")
    eco.connect(flop, "D", eco.cell("AND2x2_ASAP7_75t_R", {"A": flop.pins["D"], "B": stay_n}, "Y", "traceback"))

    # Write-back code restart: an S = 8 start mark no longer restarts the
    # code field by itself. Restart terms from the head of the queue, with
    # the descriptor select one-hot:
    select = [value(f"u_ingress.desc_select[{s}]") for s in range(STREAMS)]
    head_valid = head_restart = 0
    old_mode = [0, 0]
    for s in range(STREAMS):
        head_valid |= select[s] & value(f"u_scheduler.valid[{s}]") & ~value(f"u_regs.enable_rise[{s}]")
        head_restart |= select[s] & value(f"u_scheduler.restart_code[{s}]")
        for bit in range(2):
            old_mode[bit] |= select[s] & value(f"u_scheduler.mode[{s}][{bit}]")
    desc_mode = [value(f"u_ingress.desc_mode[{bit}]") for bit in range(2)]
    start = equal([value(f"u_ingress.desc_mark[{bit}]") for bit in range(2)], 1)
    coded_desc = desc_mode[0] | desc_mode[1]
    coded_old = old_mode[0] | old_mode[1]
    big_change = head_valid & (coded_desc ^ coded_old)
    small_change = head_valid & coded_desc & coded_old & ((desc_mode[0] ^ old_mode[0]) | (desc_mode[1] ^ old_mode[1]))
    fresh_value = (head_valid ^ mask) | big_change
    held = fresh_value | small_change | head_restart
    restart = eco.cone("u_scheduler.restart_c1")
    s2_start = eco.cell("AND4x1_ASAP7_75t_R", {
        "A": eco.reg_qn("u_ingress.desc_mode[0]"), "B": eco.reg_q("u_ingress.desc_mode[1]", "scheduler"),
        "C": eco.reg_q("u_ingress.desc_mark[0]", "scheduler"), "D": eco.reg_qn("u_ingress.desc_mark[1]")},
        "Y", "scheduler")

    # The head's pending restart is not a net of its own in the 1.1
    # netlist, so it is built again, complemented: the AND over the streams
    # of (no restart or not selected), three streams to a cell
    terms = [eco.cell("OA222x2_ASAP7_75t_R", {
        f"{letter}{index}": eco.reg_qn(f"{source}[{s}]")
        for letter, s in zip("ABC", range(first, first + 3))
        for index, source in ((1, "u_scheduler.restart_code"), (2, "u_ingress.desc_select"))},
        "Y", "scheduler") for first in range(0, STREAMS - 1, 3)]
    terms.append(eco.cell("OR2x2_ASAP7_75t_R", {"A": eco.reg_qn(f"u_scheduler.restart_code[{STREAMS - 1}]"),
                                                "B": eco.reg_qn(f"u_ingress.desc_select[{STREAMS - 1}]")},
                          "Y", "scheduler"))
    while len(terms) > 1:
        groups = [terms[index:index + 5] for index in range(0, len(terms), 5)]
        terms = [group[0] if len(group) == 1 else eco.cell(f"AND{len(group)}x1_ASAP7_75t_R" if len(group) > 2
                                                            else "AND2x2_ASAP7_75t_R",
                                                            dict(zip("ABCDE", group)), "Y", "scheduler")
                 for group in groups]
    held_net = eco.cell("NAND3x1_ASAP7_75t_R", {
        "A": plain_net(eco, evaluate, fresh_value ^ mask, "a stream at the head that is not fresh"),
        "B": plain_net(eco, evaluate, small_change ^ mask, "no change between coded modes at the head"),
        "C": terms[0]}, "Y", "scheduler")
    mend(eco, evaluate, held | (coded_desc & start),
         lambda old: eco.cell("OR2x2_ASAP7_75t_R", {"A": held_net, "B": s2_start}, "Y", "scheduler"),
         restart, "the code restart")



# The reduced sample of the LE 1M estimator: the 1.1 netlist keeps only its
# sign bits as nets, so its cone is copied from the patched estimator
# synthesized alone, down to the sample register
def shared_sample(eco):
    import le1m_netlist
    part = le1m_netlist.read_netlist(eco.parts["le1m_preamble"])
    drivers = {}
    for instance in part.instances.values():
        for pin, net in instance.pins.items():
            if net and eco.direction(instance, pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    copied = {}

    def copy(net):
        if net in copied:
            return copied[net]
        if net not in drivers:
            raise eco_error(f"the reduced sample reads the port {net}")
        instance, pin = drivers[net]
        if le1m_netlist.ANY_FLOP.match(instance.master):
            flop = eco.instance("u_preamble." + instance.name.lstrip("\\"))
            copied[net] = eco.pin(flop.name, pin)
            return copied[net]
        inputs = {name: copy(value) for name, value in instance.pins.items()
                  if value and eco.direction(instance, name) != "OUTPUT"}
        outputs = [name for name, value in instance.pins.items() if value and eco.direction(instance, name) == "OUTPUT"]
        if len(outputs) != 1:
            raise eco_error(f"{instance.master} in the reduced sample has {len(outputs)} outputs")
        copied[net] = eco.cell(instance.master, inputs, outputs[0], "preamble")
        return copied[net]

    return [copy(f"share_sample[{bit}]") for bit in range(16)]


def nets_in(eco, cone):
    return [net for net, (name, pin) in eco.drivers.items() if name != "port" and (cone is None or name in cone)]


def plain_net(eco, evaluate, vector, what):
    import le1m_netlist
    mask = (1 << le1m_netlist.SIMULATED_BITS) - 1
    for net in nets_in(eco, None):
        if evaluate(net) == vector:
            return net
    for net in nets_in(eco, None):
        if evaluate(net) == vector ^ mask:
            return eco.cell(le1m_netlist.INVERTER, {"A": net}, "Y", "scheduler")
    raise eco_error(f"no net carries {what}")


# Readers inside cone of every net that carries the old function read
# make(old) instead, or its complement where they read the complement
def mend(eco, evaluate, vector, make, cone, what, group="scheduler"):
    import le1m_netlist
    mask = (1 << le1m_netlist.SIMULATED_BITS) - 1
    direct = [net for net in nets_in(eco, cone) if evaluate(net) == vector]
    complement = [net for net in nets_in(eco, cone) if evaluate(net) == vector ^ mask]
    if not direct and not complement:
        raise eco_error(f"no net in its cone carries {what}")
    if direct:
        old = next(net for net in direct if not fed_by(eco, net, direct))
    else:
        old = eco.cell(le1m_netlist.INVERTER, {"A": complement[0]}, "Y", group)
    new = make(old)
    moved = sum(eco.move_readers(net, new, within=cone, group=group) for net in direct)
    if complement:
        new_n = eco.cell(le1m_netlist.INVERTER, {"A": new}, "Y", group)
        moved += sum(eco.move_readers(net, new_n, within=cone, group=group) for net in complement)
    if not moved:
        raise eco_error(f"{what} has no reader in its cone")


def fed_by(eco, net, nets):
    driver = eco.drivers.get(net)
    if not driver or driver[0] == "port":
        return False
    instance = eco.netlist.instances[driver[0]]
    return any(value in nets for pin, value in instance.pins.items() if pin != driver[1])
