R34: SPI timing of a mode 0 host
================================

A mode 0 host changes ``spi_mosi`` on the falling edge of ``spi_sclk``, and
the specification's 40 ns count from that edge. The functional constraints
had timed ``spi_mosi`` and ``spi_cs_n`` from the rising edge, which left them
90 ns before the capturing edge instead of 10 ns. Since 09cd69c both inputs
count their 40 ns from the falling edge, and ``spi_miso`` keeps its 36 ns to
the rising edge.

The excerpts below come from the ECO's timing check of R34 (sign-off's
extraction, functional mode, slow corner, one corner a session), where
``flow/eco_timing.tcl`` now reports the SPI paths with their clock edges.

``spi_mosi`` is launched at the falling edge (50 ns) and captured at the next
rising edge (100 ns)::

    Startpoint: spi_mosi (input port clocked by clk_spi)
    Endpoint: u_core.u_spi.hold_addr[0]$_DFFE_PP_
      50.0000   50.0000   clock clk_spi (fall edge)
      40.0000   90.0000 v input external delay
       0.8768   91.1230 v u_pad_spi_mosi/p2c (sg13g2_IOPadIn)
                91.3812   data arrival time
     100.0000  100.0000   clock clk_spi (rise edge)
                100.6736   data required time
                 9.2924   slack (MET)

``spi_cs_n`` counts from the same edge. Its release (falling) is checked for
recovery at the next rising edge, and for removal against the falling-edge
registers at the launching edge itself::

    Startpoint: spi_cs_n (input port clocked by clk_spi)
    Endpoint: u_core.u_spi.bit_count[4]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk_spi)
      40.0000   90.0000 v input external delay
                93.8066   data arrival time
               100.6878   data required time
                 6.8811   slack (MET)

    Startpoint: spi_cs_n (input port clocked by clk_spi)
    Endpoint: u_core.u_spi.miso_shift[9]$_DFF_NN0_
              (removal check against rising-edge clock clk_spi')
       0.0000   50.0000 v input external delay
       0.7259   51.6643 v hold8714/X (sg13g2_dlygate4sd3_1)
       0.5420   52.3032 ^ hold8715/X (sg13g2_dlygate4sd3_1)
                52.5645   data arrival time
                51.8857   data required time
                 0.6788   slack (MET)

The removal check is stricter than the bus needs, because ``spi_sclk`` stays
low around the fall of ``spi_cs_n``. On R33's database, timed with the new
constraints, it read -0.548 ns at slow and -0.272 ns at fast, since the flow
had never seen recovery or removal. The flow's repair steps now enable both
checks, and the repair after the tree put the two delay cells above into the
select path.

``spi_miso`` is launched at the falling edge by ``miso_shift[31]``, a
falling-edge register (clk_spi'), and the host samples it at the next rising
edge, 36 ns after the pin settles at the latest::

    Startpoint: u_core.u_spi.miso_shift[31]$_DFF_NN0_
                (rising edge-triggered flip-flop clocked by clk_spi')
    Endpoint: spi_miso (output port clocked by clk_spi)
      50.0000   50.0000   clock clk_spi' (rise edge)
       4.8425   57.6659 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)
                57.6659   data arrival time
     100.0000  100.0000   clock clk_spi (rise edge)
     -36.0000   63.7400   output external delay
                 6.0741   slack (MET)

With the inputs timed from the falling edge, the functional repair no longer
adds hold delay from ``spi_mosi`` to the SPI registers' D pins. In shift mode
the tester times ``spi_mosi`` against clk_core, and R34 ended with hold at
-1.008 ns at slow on four such pins (``data_shift[0]``, ``header[0]``,
``hold_addr[0]``, ``hold_wdata[0]``). Those flops take SCD in shift, and a
hold cut at their D pins (b40ef5d) cleared the misses, but sign-off's
constrained check then failed the port for being timed for setup alone, so the
cut was taken out (8abc7a3). The misses stand as pending rows, and the next
step is hold delay on ``spi_mosi`` that the flow's repair puts in with the
shift mode's input timing in view.

Sign-off's port check read the falling-edge budgets without complaint (the
sdc and constrained checks passed on R34's first database), so no ``tool:``
row was needed.
