<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>antenna case</description>
 <categories>
  <category><name>'Ant.b_Metal2'</name></category>
 </categories>
 <cells><cell><name>case</name></cell></cells>
 <items>
  <item>
   <tags/>
   <category>'Ant.b_Metal2'</category>
   <cell>case</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <values>
    <value>polygon: (30.4,10.6;30.4,11.1;30.53,11.1;30.53,10.6)</value>
    <value>[#has_diode] float: 0</value>
    <value>[#sum_m1_m2] float: 201.0</value>
   </values>
  </item>
 </items>
</report-database>
