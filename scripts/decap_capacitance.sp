sg13g2_decap_8 and sg13g2_decap_4 capacitance and leakage at the typical and slow corners
* Run in a folder that holds the kit's .spiceinit, with PDK=ihp-sg13g2. Its source path finds the model
* library and the cell netlist.
*
* The cell netlist is the kit's SPICE view, whose X cards call the kit's MOS subcircuits. The CDL view holds
* the same devices as M cards, which ngspice does not resolve to a subcircuit.
*
* The model section is fixed when a netlist is read, so each corner is written as a circuit of its own into
* the working folder and sourced from there.

.control
foreach corner typical slow
  strcmp other $corner typical
  if $other = 0
    set section = mos_tt
    set temperature = 25
    set supply = 1.2
    set netlist = typical.cir
  else
    set section = mos_ss
    set temperature = 125
    set supply = 1.08
    set netlist = slow.cir
  end

  echo decap cells, $corner corner > $netlist
  echo .lib cornerMOSlv.lib $section >> $netlist
  echo .include sg13g2_stdcell.spice >> $netlist
  echo .temp $temperature >> $netlist
  echo vdd8 vdd8 0 dc $supply ac 1 >> $netlist
  echo x8 vdd8 0 sg13g2_decap_8 >> $netlist
  echo vdd4 vdd4 0 dc $supply ac 1 >> $netlist
  echo x4 vdd4 0 sg13g2_decap_4 >> $netlist
  echo .end >> $netlist
  source $netlist

  * leakage
  op
  let leak8 = -i(vdd8) * 1e9
  let leak4 = -i(vdd4) * 1e9
  let power8 = leak8 * $supply
  let power4 = leak4 * $supply
  setcs leakage8 = "$&leak8 nA, $&power8 nW"
  setcs leakage4 = "$&leak4 nA, $&power4 nW"

  * capacitance
  * The source drives 1 V of AC, so C = Im(I) / (2 pi f). The span shows that the figure is flat to 100 MHz.
  ac dec 10 1e6 1e8
  let cap8 = -imag(i(vdd8)) / (2 * pi * frequency) * 1e15
  let cap4 = -imag(i(vdd4)) / (2 * pi * frequency) * 1e15
  let last = length(frequency) - 1
  let low8 = cap8[0]
  let high8 = cap8[last]
  let low4 = cap4[0]
  let high4 = cap4[last]
  let spread8 = (vecmax(cap8) - vecmin(cap8)) / low8 * 100
  let spread4 = (vecmax(cap4) - vecmin(cap4)) / low4 * 100

  echo "decap capacitance: sg13g2_decap_8 $corner $supply V $temperature C: $&low8 fF at 1 MHz, $&high8 fF at 100 MHz, spread $&spread8 %, leakage $leakage8"
  echo "decap capacitance: sg13g2_decap_4 $corner $supply V $temperature C: $&low4 fF at 1 MHz, $&high4 fF at 100 MHz, spread $&spread4 %, leakage $leakage4"
  remcirc
end
.endc

.end
