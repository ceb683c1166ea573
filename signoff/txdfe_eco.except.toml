# Cells of the rounding change in the six predistortion lanes, for the [frozen]
# table of signoff/txdfe_eco.toml. Written by eco/patch.tcl and copied here by
# make eco-except; make eco-signoff fails if the two differ.
[frozen]
except = [
    "u_dpd0_0.ii_carry_5*",
    "u_dpd0_0.ii_sum_5*",
    "u_dpd0_0.iq_carry_5*",
    "u_dpd0_0.iq_sum_5*",
    "u_dpd0_0.qi_carry_5*",
    "u_dpd0_0.qi_sum_5*",
    "u_dpd0_0.qq_carry_5*",
    "u_dpd0_0.qq_sum_5*",
    "u_dpd0_0.sum_i_6*",
    "u_dpd0_0.sum_q_6*",
    "u_dpd0_1.ii_carry_5*",
    "u_dpd0_1.ii_sum_5*",
    "u_dpd0_1.iq_carry_5*",
    "u_dpd0_1.iq_sum_5*",
    "u_dpd0_1.qi_carry_5*",
    "u_dpd0_1.qi_sum_5*",
    "u_dpd0_1.qq_carry_5*",
    "u_dpd0_1.qq_sum_5*",
    "u_dpd0_1.sum_i_6*",
    "u_dpd0_1.sum_q_6*",
    "u_dpd0_2.ii_carry_5*",
    "u_dpd0_2.ii_sum_5*",
    "u_dpd0_2.iq_carry_5*",
    "u_dpd0_2.iq_sum_5*",
    "u_dpd0_2.qi_carry_5*",
    "u_dpd0_2.qi_sum_5*",
    "u_dpd0_2.qq_carry_5*",
    "u_dpd0_2.qq_sum_5*",
    "u_dpd0_2.sum_i_6*",
    "u_dpd0_2.sum_q_6*",
    "u_dpd1_0.ii_carry_5*",
    "u_dpd1_0.ii_sum_5*",
    "u_dpd1_0.iq_carry_5*",
    "u_dpd1_0.iq_sum_5*",
    "u_dpd1_0.qi_carry_5*",
    "u_dpd1_0.qi_sum_5*",
    "u_dpd1_0.qq_carry_5*",
    "u_dpd1_0.qq_sum_5*",
    "u_dpd1_0.sum_i_6*",
    "u_dpd1_0.sum_q_6*",
    "u_dpd1_1.ii_carry_5*",
    "u_dpd1_1.ii_sum_5*",
    "u_dpd1_1.iq_carry_5*",
    "u_dpd1_1.iq_sum_5*",
    "u_dpd1_1.qi_carry_5*",
    "u_dpd1_1.qi_sum_5*",
    "u_dpd1_1.qq_carry_5*",
    "u_dpd1_1.qq_sum_5*",
    "u_dpd1_1.sum_i_6*",
    "u_dpd1_1.sum_q_6*",
    "u_dpd1_2.ii_carry_5*",
    "u_dpd1_2.ii_sum_5*",
    "u_dpd1_2.iq_carry_5*",
    "u_dpd1_2.iq_sum_5*",
    "u_dpd1_2.qi_carry_5*",
    "u_dpd1_2.qi_sum_5*",
    "u_dpd1_2.qq_carry_5*",
    "u_dpd1_2.qq_sum_5*",
    "u_dpd1_2.sum_i_6*",
    "u_dpd1_2.sum_q_6*",
    "place3383",
    "place3384",
    "place3385",
    "u_dpd0_0._1603_",
    "u_dpd0_0._1606_",
    "u_dpd0_0._1671_",
    "u_dpd0_0._1672_",
    "u_dpd0_0._1673_",
    "u_dpd0_0._1674_",
    "u_dpd0_0._1675_",
    "u_dpd0_0._1676_",
    "u_dpd0_0._1677_",
    "u_dpd0_0._1678_",
    "u_dpd0_0._1679_",
    "u_dpd0_0._1680_",
    "u_dpd0_0._1681_",
    "u_dpd0_0._1682_",
    "u_dpd0_0._1683_",
    "u_dpd0_0._3330_",
    "u_dpd0_0._3334_",
    "u_dpd0_1._1606_",
    "u_dpd0_1._1671_",
    "u_dpd0_1._1672_",
    "u_dpd0_1._1673_",
    "u_dpd0_1._1674_",
    "u_dpd0_1._1675_",
    "u_dpd0_1._1676_",
    "u_dpd0_1._1677_",
    "u_dpd0_1._1678_",
    "u_dpd0_1._1679_",
    "u_dpd0_1._1680_",
    "u_dpd0_1._1681_",
    "u_dpd0_1._1682_",
    "u_dpd0_1._1683_",
    "u_dpd0_1._3330_",
    "u_dpd0_1._3334_",
    "u_dpd0_2._1603_",
    "u_dpd0_2._1606_",
    "u_dpd0_2._1671_",
    "u_dpd0_2._1672_",
    "u_dpd0_2._1673_",
    "u_dpd0_2._1674_",
    "u_dpd0_2._1675_",
    "u_dpd0_2._1676_",
    "u_dpd0_2._1677_",
    "u_dpd0_2._1678_",
    "u_dpd0_2._1679_",
    "u_dpd0_2._1680_",
    "u_dpd0_2._1681_",
    "u_dpd0_2._1682_",
    "u_dpd0_2._1683_",
    "u_dpd0_2._3330_",
    "u_dpd0_2._3334_",
    "u_dpd1_0._1603_",
    "u_dpd1_0._1606_",
    "u_dpd1_0._1671_",
    "u_dpd1_0._1672_",
    "u_dpd1_0._1673_",
    "u_dpd1_0._1674_",
    "u_dpd1_0._1675_",
    "u_dpd1_0._1676_",
    "u_dpd1_0._1677_",
    "u_dpd1_0._1678_",
    "u_dpd1_0._1679_",
    "u_dpd1_0._1680_",
    "u_dpd1_0._1681_",
    "u_dpd1_0._1682_",
    "u_dpd1_0._1683_",
    "u_dpd1_0._3330_",
    "u_dpd1_0._3334_",
    "u_dpd1_1._1603_",
    "u_dpd1_1._1606_",
    "u_dpd1_1._1671_",
    "u_dpd1_1._1672_",
    "u_dpd1_1._1673_",
    "u_dpd1_1._1674_",
    "u_dpd1_1._1675_",
    "u_dpd1_1._1676_",
    "u_dpd1_1._1677_",
    "u_dpd1_1._1678_",
    "u_dpd1_1._1679_",
    "u_dpd1_1._1680_",
    "u_dpd1_1._1681_",
    "u_dpd1_1._1682_",
    "u_dpd1_1._1683_",
    "u_dpd1_1._3330_",
    "u_dpd1_1._3334_",
    "u_dpd1_2._1603_",
    "u_dpd1_2._1606_",
    "u_dpd1_2._1671_",
    "u_dpd1_2._1672_",
    "u_dpd1_2._1673_",
    "u_dpd1_2._1674_",
    "u_dpd1_2._1675_",
    "u_dpd1_2._1676_",
    "u_dpd1_2._1677_",
    "u_dpd1_2._1678_",
    "u_dpd1_2._1679_",
    "u_dpd1_2._1680_",
    "u_dpd1_2._1681_",
    "u_dpd1_2._1682_",
    "u_dpd1_2._1683_",
    "u_dpd1_2._3330_",
    "u_dpd1_2._3334_",
]
