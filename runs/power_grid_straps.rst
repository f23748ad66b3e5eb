Power grid straps on Metal5
===========================

The first grid joined the Metal1 rails to Metal5 straps 2.2 um wide, and
the grid generator stopped::

  [WARNING PDN-0178] Remaining channel (10.0800, 1001.4800) - (2500.3200, 1017.0400) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Rails and Metal5 straps both run east-west, so they never cross. The
rails are now joined to the TopMetal1 straps, and Metal5 only to
TopMetal1 and the memories. The rails' via stacks to TopMetal1 still
met the Metal5 straps, which left every rail within about 8 um of a strap
unconnected.

We moved each Metal5 strap to the middle between two rails and narrowed
it. At 1.8 um the same channels stayed open; at 1.4 um every rail joins
and both nets pass ``check_power_grid``.

======================  ==========  ==========
Metal5 strap            Before      After
======================  ==========  ==========
Width                   2.2 um      1.4 um
Centre                  on a rail   between rails
Unjoined rail channels  about 40    0
======================  ==========  ==========

Static IR drop and current density have not been measured yet.
