Metal-only ECO
==============

A metal-only fix of a released base is a patch in this folder on the committed sources, with its own
sign-off configuration, ``signoff/tugela_fb_eco.toml``, whose ``[frozen]`` table starts from the base's
final DEF. With a patch here, ``make signoff`` and ``make release`` build the ECO on the base and sign both
off; with none, the base alone is signed off. The stage and its checks are described in the flow notes
(section Metal-only ECO).

The last ECO, the lost-pulse flag of release 2.1.1, stands in commit b477f76 (``eco/pulse_lost.patch`` and its
configuration). Its change is part of the RTL from release 3.0 on.
