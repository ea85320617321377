# Chip views, modes, macros and crossings

# Pad cells' timing views, beside the standard cells of each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["sdc/ecd_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ecd_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ecd_chip_shift.sdc"]

[[macro]]
name = "ecd_part"
lef = "build/part/ecd_part.lef"
gds = "build/part/6_final.gds"
lib = { slow = "build/part/ecd_part_slow.lib", typical = "build/part/ecd_part_typ.lib", fast = "build/part/ecd_part_fast.lib" }

# The SRAMs take the kit's core model behind an own wrapper, which can break
# one word so that the bench sees BIST find it. The weight SRAM takes the
# kit's own Liberty, since the platform's copy gives its read-data pins a
# capacitance limit of 6.4e-14 in units of pF, where the kit's gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/ecd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/ecd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/ecd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Pad ring cells of the kit's I/O library, with the views the flow placed

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/io_pads.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# The board load of 5 pF is above every output pad's Liberty limit of 2.1 pF
# at the slow corner, but inside the pad's delay tables.
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad"]
reason = "a 5 pF board load lies above the pad's Liberty limit but inside its delay tables"

# The top's scan flops are swapped in and stitched by the layout flow. The
# chains share the ADC data and output bus pins, which the RTL's test muxes
# already select, so no port is added.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the top's scan segments are swapped in and stitched by the layout flow"

# Each lockup latch is open while the clock of the flop before it is low, so a
# scan bit crosses between clock branches half a period after its launch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock branches of the top's scan segments"

# Clock-domain crossings and asynchronous inputs, as the specification's
# crossing table gives them

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "pwm_sync"]
reason = "outside pins, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_port*.event_seen", "u_core.u_adc_port*.frame_error_toggle", "u_core.u_adc_port*.overflow_toggle", "u_core.u_adc_port*.u_fifo.read_gray", "u_core.u_adc_port*.u_fifo.write_gray", "u_core.u_spi_slave.request_toggle", "u_core.u_top_regs.control"]
reason = "Gray pointers, event toggles and static port controls, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_port*.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_wdata"]
reason = "held request fields, taken only after the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_access.response_error", "u_core.u_spi_access.response_rdata", "u_core.u_spi_access.response_done"]
reason = "held response, updated only while spi_cs_n is high, when spi_sclk has no edges"

# The ADC data pins carry a bounded delay only on their scan bits, which makes
# the checker take every bit as asynchronous; each is sampled on its own
# forwarded clock with the port budget of the specification.
[[crossing]]
scheme = "other"
from = ["adc*_data", "adc*_frame"]
reason = "sampled on the forwarded ADC clock with its input delay"

# The SPI logic takes rst_n with no synchronizer, because spi_sclk has no
# edges while spi_cs_n is high, and spi_cs_n must be high while rst_n rises.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_wdata"]
reason = "SPI shift logic and held request, reset directly; the release meets no spi_sclk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_top_regs.control"]
reason = "chip reset and the SPI port and partition resets, asserted asynchronously and released through synchronizers"
