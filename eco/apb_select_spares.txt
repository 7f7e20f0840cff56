# Release 1.5's APB clock select in spare cells of release 1.4's layout: one
# pin and its new net on each line. A net is new (apb_*), the net of a port
# after its input buffer (port:NAME), or the net on a pin of the layout
# (pin:INSTANCE/PIN). The specification's table (Release 1.5, Spare-cell fix)
# gives the function of each cell.

# Synchronizer of test_mode on pclk
spare_g17_dffhqnx1_1 D port:test_mode
spare_g17_dffhqnx1_1 CLK pin:u_pclk_mux/u_cell/A1
spare_g17_dffhqnx1_1 QN apb_mode_first_n
spare_g17_invx2_1 A apb_mode_first_n
spare_g17_invx2_1 Y apb_mode_first
spare_g17_dffhqnx1_2 D apb_mode_first
spare_g17_dffhqnx1_2 CLK pin:u_pclk_mux/u_cell/A1
spare_g17_dffhqnx1_2 QN apb_mode_sync_n
spare_g17_invx2_2 A apb_mode_sync_n
spare_g17_invx2_2 Y apb_mode_sync

# Enables on the falling edge of pclk
spare_g17_ao22x1_1 A1 apb_mode_sync
spare_g17_ao22x1_1 A2 apb_mode_sync
spare_g17_ao22x1_1 B1 apb_test_on
spare_g17_ao22x1_1 B2 apb_test_on
spare_g17_ao22x1_1 Y apb_pll_off_next
spare_g05_invx2_1 A pin:u_pclk_mux/u_cell/A1
spare_g05_invx2_1 Y apb_pclk_n
spare_g05_dffhqnx1_1 CLK apb_pclk_n
spare_g05_dffhqnx1_1 D apb_pll_off_next
spare_g05_dffhqnx1_1 QN apb_pll_on
spare_g05_invx2_2 A apb_pll_on
spare_g05_invx2_2 Y apb_pll_off
spare_g05_nand2x1_1 A apb_mode_sync
spare_g05_nand2x1_1 B apb_pll_off
spare_g05_nand2x1_1 Y apb_test_off_next
spare_g05_dffhqnx1_2 CLK apb_pclk_n
spare_g05_dffhqnx1_2 D apb_test_off_next
spare_g05_dffhqnx1_2 QN apb_test_on

# Selects with the reset hold
spare_g05_oai22x1_1 A1 port:presetn
spare_g05_oai22x1_1 A2 port:test_mode
spare_g05_oai22x1_1 B1 apb_pll_off
spare_g05_oai22x1_1 Y apb_pll_select
spare_g05_ao22x1_1 A1 apb_test_on
spare_g05_ao22x1_1 A2 port:presetn
spare_g05_ao22x1_1 B1 apb_test_on
spare_g05_ao22x1_1 B2 port:test_mode
spare_g05_ao22x1_1 Y apb_test_select
u_pclk_mux/u_cell A2 apb_pll_select
u_pclk_mux/u_cell B2 apb_test_select
