# release 2.1 on release 2.0's spare cells, read by scripts/eco_spares.py; both revisions take the same
# spares by name. Nets are synthesis names that both routed netlists keep.

# IRQ_SET decode in the address phase: T = hreadyout & transfer & size_ok & haddr == 0x0018
# (_020574_ and _020557_ together are haddr[15:8]; net9 to net14 are the input buffers of haddr[2] to [7])
gate hi_addr     NOR2x1  c35 A=_020574_ B=_020557_
gate mid_addr    NOR2x1  c35 A=net12 B=net13
gate index_pair  NAND2x1 c35 A=net11 B=net10
gate page_low    NAND2x1 c35 A=hi_addr B=mid_addr
gate low_addr    NOR2x1  c33 A=net14 B=net9
gate transfer    NAND2x1 c33 A=low_addr B=_032259_
gate index_six   NOR2x1  c33 A=index_pair B=page_low
gate sized       NOR2x1  c34 A=transfer B=_020606_
gate irq_set     OA21x2  c33 A1=index_six A2=index_six B=sized
gate irq_set_n   INVx1   c33 A=irq_set

# responses: OKAY with no wait state, HRDATA loads 0 on a read
gate hrdata_load AO21x1  c33 A1=irq_set A2=_020906_ B=_054754_
loads _054754_ hrdata_load
gate ready       AO22x1  c33 A1=irq_set A2=irq_set B1=d:u_ahb.ahb_hreadyout$_DFFE_PP_ B2=d:u_ahb.ahb_hreadyout$_DFFE_PP_
drive u_ahb.ahb_hreadyout$_DFFE_PP_ D ready
gate response    OA21x2  c35 A1=irq_set_n A2=irq_set_n B=d:u_ahb.ahb_hresp$_DFFE_PP_
drive u_ahb.ahb_hresp$_DFFE_PP_ D response
gate error_hold  OA21x2  c34 A1=irq_set_n A2=_020444_ B=d:u_ahb.error_first$_DFFE_PP_
drive u_ahb.error_first$_DFFE_PP_ D error_hold

# a write takes pending-write code 7 (every bit set) out of reset
gate write_n     NAND2x1 c34 A=net55 B=_019955_
gate write_set   NOR2x1  c34 A=write_n B=irq_set_n
gate pending0    AO21x1  c35 A1=write_set A2=write_set B=d:u_ahb.pending_write[0]$_SDFF_PP0_
drive u_ahb.pending_write[0]$_SDFF_PP0_ D pending0
gate pending1    AO22x1  c35 A1=write_set A2=write_set B1=d:u_ahb.pending_write[1]$_SDFF_PP0_ B2=d:u_ahb.pending_write[1]$_SDFF_PP0_
drive u_ahb.pending_write[1]$_SDFF_PP0_ D pending1
gate pending2    AO21x1  c34 A1=write_set A2=write_set B=d:u_ahb.pending_write[2]$_SDFF_PP0_
drive u_ahb.pending_write[2]$_SDFF_PP0_ D pending2

# code 7 in the data phase sets the IRQ bits written as 1; irq follows the new status
gate code_low    NOR2x1  c36 A=_012295_ B=_012296_
# the reset flip-flop's output is weak for the way to c36: a spare buffer beside it takes the branch
gate reset_far   BUFx2   c20 A=_012407_
gate code_high   NOR2x1  c36 A=_012297_ B=reset_far
gate code_set    OA21x2  c36 A1=code_low A2=code_low B=code_high
gate status0     AO21x1  c36 A1=code_set A2=net23 B=d:u_ahb.irq_status[0]$_DFF_P_
drive u_ahb.irq_status[0]$_DFF_P_ D status0
gate status1     AO22x1  c36 A1=code_set A2=net34 B1=d:u_ahb.irq_status[1]$_DFF_P_ B2=d:u_ahb.irq_status[1]$_DFF_P_
drive u_ahb.irq_status[1]$_DFF_P_ D status1
gate status2     AO22x1  c32 A1=code_set A2=net45 B1=d:u_ahb.irq_status[2]$_DFF_P_ B2=d:u_ahb.irq_status[2]$_DFF_P_
drive u_ahb.irq_status[2]$_DFF_P_ D status2
# a read of IRQ in the data phase of an IRQ_SET write sees the bits it sets, as it sees a clear
# HRDATA has no reset, so this term takes code 7 whatever the reset
gate pending2_q  INVx1   c36 A=_012297_
gate code7_n     NAND2x1 c36 A=code_low B=pending2_q
gate irq_read_n  NAND2x1 c33 A=_054756_ B=_020569_
gate irq_read_set NOR2x1 c32 A=irq_read_n B=code7_n
gate read0       AO22x1  c31 A1=irq_read_set A2=net23 B1=d:u_ahb.ahb_hrdata[0]$_DFFE_PP_ B2=d:u_ahb.ahb_hrdata[0]$_DFFE_PP_
drive u_ahb.ahb_hrdata[0]$_DFFE_PP_ D read0
gate read1       AO21x1  c20 A1=irq_read_set A2=net34 B=d:u_ahb.ahb_hrdata[1]$_DFFE_PP_
drive u_ahb.ahb_hrdata[1]$_DFFE_PP_ D read1
gate read2_old   BUFx2   c33 A=d:u_ahb.ahb_hrdata[2]$_DFFE_PP_
gate read2       AO22x1  c20 A1=irq_read_set A2=net45 B1=read2_old B2=read2_old
drive u_ahb.ahb_hrdata[2]$_DFFE_PP_ D read2

# irq keeps its old next state and adds a bit set now and enabled; the enable cannot change in code 7
gate irq_low     AO22x1  c34 A1=net23 A2=d:u_ahb.irq_enable[0]$_DFF_P_ B1=net34 B2=d:u_ahb.irq_enable[1]$_DFF_P_
gate enable2_q   INVx1   c32 A=_011508_
gate irq_enabled AO21x1  c32 A1=net45 A2=enable2_q B=irq_low
gate irq_new_n   NAND2x1 c32 A=code_set B=irq_enabled
gate irq_old_n   INVx1   c32 A=d:u_ahb.irq$_DFF_P_
gate irq_any     NAND2x1 c32 A=irq_old_n B=irq_new_n
drive u_ahb.irq$_DFF_P_ D irq_any

# STATUS.TONE_WAIT: set from the tone writer's port registers, cleared by reset and at an enable rise
flop tone_wait   c15:2 u_tone_writer.tone_wait$_DFFE_PP_
gate held        NOR2x1  c15 A=_012499_ B=near:_012398_
gate held_n      NAND2x1 c15 A=held B=_012498_
gate wait_next   NAND2x1 c15 A=held_n B=tone_wait
# the clear (reset or an enable rise) comes from beside the sequencer, through a spare buffer there
gate clear_far   BUFx2   c19 A=near:_020703_
gate wait_kept   OA21x2  c15 A1=wait_next A2=wait_next B=clear_far
drive tone_wait D wait_kept
chain tone_wait
gate wait_far    BUFx2   c17 A=tone_wait

# STATUS bit 19 in the configuration read data
gate status_sel  NAND2x1 c31 A=_045105_ B=_032679_
gate status_wait NOR2x1  c31 A=status_sel B=wait_far
gate read19      AO21x1  c31 A1=status_wait A2=status_wait B=d:u_sequencer.cfg_rdata[19]$_DFFE_PP_
drive u_sequencer.cfg_rdata[19]$_DFFE_PP_ D read19
