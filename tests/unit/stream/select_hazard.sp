Select hazard of the multiplexer cell and of a select built of gates
.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice
.param supply=1.08
.temp 125

vdd vdd 0 {supply}
* test_mode falls at 1 ns and rises at 4 ns, with both arms high and scan_en low
vtm tm 0 pwl(0 {supply} 1n {supply} 1.05n 0 4n 0 4.05n {supply})

* Inverted select shared by both selects, as synthesized
xinv tmb tm vdd 0 sg13g2_inv_1
ctmb tmb 0 15f

* Reset select: multiplexer cell, then OR with scan_en
xmux cell vdd vdd tmb vdd 0 sg13g2_mux2_1
xor root 0 cell vdd 0 sg13g2_or2_1
croot root 0 10f

* Clock gate enable copy: AOI of both arms and scan_en, then an inverter
xaoi copy_n vdd tmb vdd tm 0 vdd 0 sg13g2_a221oi_1
xcopy copy copy_n vdd 0 sg13g2_inv_1
ccopy copy 0 10f

.control
foreach load 15f 60f 150f
  alter ctmb $load
  tran 2p 7n
  meas tran cell_low min v(cell) from=0.5n to=7n
  meas tran root_low min v(root) from=0.5n to=7n
  meas tran copy_low min v(copy) from=0.5n to=7n
  echo "RESULT load $load cell $&cell_low root $&root_low copy $&copy_low"
end
.endc
.end
