import sys
import tempfile
import unittest
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent))
import budgets  # noqa: E402

SDC = (here / "bank.sdc").read_text()
CLOCK = {"period": 1176.0, "setup": 35.0, "hold": 8.0}


def parse(extra=""):
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "bank.sdc"
        path.write_text(SDC + extra)
        return budgets.parse_sdc(path)


class Exceptions(unittest.TestCase):
    def test_false_path_to_port(self):
        port_budgets, clock, false_paths = parse()
        self.assertEqual(false_paths, {"scan_out": {"to"}})
        self.assertEqual(clock, CLOCK)
        self.assertEqual(port_budgets["scan_in"][("input", "max")], 900.0)
        self.assertEqual(port_budgets["dr_out[31]"][("output", "min")], -60.0)

    def test_false_path_port_list(self):
        _, _, false_paths = parse("set_false_path\\\n    -from [list [get_ports {rst_n}]\\\n"
                                  "           [get_ports {scan_in}]]\n")
        self.assertEqual(false_paths, {"scan_out": {"to"}, "rst_n": {"from"}, "scan_in": {"from"}})

    def test_other_exceptions_fail(self):
        for extra in ("set_false_path -hold\\\n    -to [get_ports {scan_out}]\n",
                      "set_false_path -setup\\\n    -from [get_ports {scan_in}]\n",
                      "set_false_path\\\n    -rise_to [get_ports {dr_out[31]}]\n",
                      "set_false_path\\\n    -from [get_clocks {clk}]\\\n    -to [get_ports {dr_out[31]}]\n",
                      "set_false_path\\\n    -from [get_ports {scan_in}]\\\n    -to [get_ports {scan_out}]\n",
                      "set_multicycle_path -setup\\\n    -to [get_ports {dr_out[31]}] 2\n",
                      "set_max_delay\\\n    -from [get_ports {sc_in[0]}] 500.000\n",
                      "set_propagated_clock [get_clocks {clk}]\n",
                      "set_false_path\\\n"):
            with self.subTest(extra=extra), self.assertRaises(budgets.Unusable):
                parse(extra)


class ThroughOpen(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.pins = budgets.read_pins(here / "pins.tsv")
        cls.uses = budgets.pin_uses(cls.pins)

    def test_open_behind_feedthrough(self):
        self.assertEqual(self.uses[("u_bank_h0", "ft_dr_out[32]")], "open")
        self.assertEqual(self.uses[("u_bank_h1", "dr_out[32]")], "through-open")

    def test_chain_of_feedthroughs(self):
        self.assertEqual(self.uses[("u_bank_h1", "ft_dr_out[32]")], "through-open")
        self.assertEqual(self.uses[("u_bank_h2", "dr_out[32]")], "through-open")

    def test_used_behind_feedthrough_is_checked(self):
        key = ("u_bank_h1", "dr_out[31]")
        self.assertEqual(self.uses[key], "used")
        budget = parse()[0]["dr_out[31]"]
        result = budgets.check_pin(self.pins[key], budget, CLOCK, 400.0)
        self.assertEqual(result["setup"]["status"], "untimed")
        self.assertEqual(result["hold"]["status"], "untimed")

    def test_top_load_beside_feedthrough(self):
        self.assertEqual(self.uses[("u_bank_h1", "ft_sc_out[3]")], "used")

    def test_own_input_is_used(self):
        self.assertEqual(self.uses[("u_bank_h1", "ft_sc_out[4]")], "used")

    def test_same_bit_only(self):
        self.assertEqual(self.uses[("u_bank_h1", "ft_sc_out[5]")], "through-open")


if __name__ == "__main__":
    unittest.main(verbosity=2)
