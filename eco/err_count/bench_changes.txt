Lines of release 1.5's bench that bench.patch changes or removes
=================================================================

Line numbers are those of the main line's files. No other line of tb/ or
model/ is changed or removed.

model/hyades_eq_model.sv

  30   localparam logic [31:0] ID_VALUE = 32'h4845_5100 + TAPS;
       Replaced by REVISION = 1 and ERR_COUNT_BIT = 4. ID now carries
       16 * REVISION, and +revision=N gives an earlier release's ID, which the
       run of the patched bench on release 1.5's RTL needs to get past ID.
  250  8'h00: return ID_VALUE;
       Returns 0x48455100 + 16 * revision + TAPS.
  502  error_accumulate <= ctrl[0] || ctrl[1];
       ERR_SUM also counts a block whose cycle E+6 has ERR_COUNT set. The OR
       counts a block once whatever else is set.
  609  8'h01: ctrl <= int'(engine_wdata[3:0]);
       CTRL keeps bit 4, so ERR_COUNT reads back and the core reset that
       clears ctrl clears it.

tb/eq_gate_checks.sv (bound check, run by make sim and make eco-sim only)

  41   // Error stage clocked exactly while adaptation is on
  44   else $error("%m: error stage gate enable %b with adaptation %s", ...);
  57   .adapting (tb_hyades_eq.model.ctrl[1:0] != 2'b00)
       The error stage is now clocked while adaptation or ERR_COUNT is on, so
       the check's condition takes the model's CTRL bit 4 as well, and its
       comment and message say so.

tb/tb_hyades_eq.sv

  8    localparam logic [31:0] ID_VALUE = 32'h4845_5100 + TAPS;
       Replaced by REVISION = 1 and the function id_value(), which gives
       0x48455100 + 16 * revision + TAPS (+revision=N as in the model).
  573  reg_expect(ADDR_ID, ID_VALUE, "ID (the bench assumes the default TAPS)");
  1183 reg_expect(ADDR_ID, ID_VALUE, "read raised during a core reset");
  1245 reg_expect(ADDR_ID, ID_VALUE, "read across a core reset");
  1417 reg_expect(ADDR_ID, ID_VALUE, "ID");
  1425 reg_expect(ADDR_ID, ID_VALUE, "read with fields changed after capture");
       Expect id_value(), the new ID.
  1406 reg_expect(ADDR_CTRL, 32'd0, "CTRL upper bits");
       A write of 0xFFFFFFF0 now leaves ERR_COUNT set, so CTRL reads 0x10.
  2140 task automatic test_err_sum_saturation();
       Takes the CTRL value that counts, so that the same run serves
       adaptation on and ERR_COUNT alone.
  2172 reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
       Writes that CTRL value.
  2234 "err_sum_saturation": test_err_sum_saturation();
       Passes TAP_ADAPT | TARGET_ADAPT, as before, and a new run name
       err_count_saturation passes ERR_COUNT.

Added lines
-----------

- Model: the revision variable and its +revision plusarg.
- Bench: ERR_COUNT = 16, the revision variable, id_value() and the +revision
  plusarg.
- limits: CTRL written and read back with ERR_COUNT alone, with every other
  bit, with PHASE, and cleared again (the run's ID reads check the new ID).
- converge: err_count_traffic() after the run's own checks. Six passes replay
  the same channel data through the same starting set, at 0.800 ns where
  every pass sees the same samples and accesses at the same edges:
  adaptation on with zero steps (reference ERR_SUM); ERR_COUNT alone with
  nonzero steps (ERR_SUM equal to the reference and to the model, live set
  and SAT unchanged); one CTRL write from adaptation to ERR_COUNT alone
  halfway, and one from ERR_COUNT alone to adaptation (ERR_SUM equal to the
  reference, so the block at the write is counted once by the E+6 rule);
  adaptation with nonzero steps, without and with ERR_COUNT (equal ERR_SUM,
  live set and SAT).
- resets: err_count_resets() at the end of the run. A core reset alone in
  mid-traffic with ERR_COUNT set, with a CTRL read raised during it and taken
  at the first edge after it (reads 0), then ERR_SUM 0 and still 0 after 100
  cycles. A register reset alone with ERR_COUNT set, with a CTRL read raised
  in the first register cycle after it (checked against the register cycle
  of the pin's rise), which reads ERR_COUNT and PHASE, and ERR_SUM still
  counting.
- err_count_saturation (long run, outside design.json's list): steps of 63,
  ERR_COUNT alone until ERR_SUM saturates, the clears after it, then the
  full-scale live set and SAT 0 unchanged.
